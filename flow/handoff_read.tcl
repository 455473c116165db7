# Read the hand-off views back

set view $::env(HANDOFF_VIEW)
set files $::env(HANDOFF_FILES)

# Compare the LEF with the final database (OpenROAD)
if {$view eq "lef"} {
  read_db $::env(HANDOFF_ODB)
  set block [ord::get_db_block]
  set lef_db [odb::dbDatabase_create]
  odb::read_lef $lef_db $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  odb::read_lef $lef_db $files
  set master NULL
  foreach lib [$lef_db getLibs] {
    if {[$lib findMaster hydrangea] ne "NULL"} {
      set master [$lib findMaster hydrangea]
    }
  }
  if {$master eq "NULL"} {
    error "$files holds no macro hydrangea"
  }

  set die [$block getDieArea]
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    error "macro is [$master getWidth] x [$master getHeight], die is [$die dx] x [$die dy]"
  }
  set ports [lsort [lmap bterm [$block getBTerms] {list [$bterm getName] [$bterm getIoType]}]]
  set pins [lsort [lmap mterm [$master getMTerms] {list [$mterm getName] [$mterm getIoType]}]]
  if {$ports ne $pins} {
    error "LEF pins differ from the ports: [llength $pins] pins, [llength $ports] ports"
  }

  # Count one pin shape for each pad of a port
  set rails {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
  set pads {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[dict exists $rails $cell]} {
      dict incr pads [dict get $rails $cell]
    } elseif {[string match sg13g2_IOPad* $cell]} {
      foreach bterm [[[$inst findITerm pad] getNet] getBTerms] {
        dict incr pads [$bterm getName]
      }
    }
  }
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    set wanted [expr {[dict exists $pads [$mterm getName]] ? [dict get $pads [$mterm getName]] : 0}]
    if {$shapes != $wanted} {
      error "pin [$mterm getName] has $shapes shapes for $wanted pads"
    }
  }
  set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  puts "lef: macro hydrangea [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um,\
    [llength $pins] pins as the ports, one shape a pad, obstructions on [join $layers {, }]"
}

# List each model's pins and arcs (OpenSTA)
if {$view eq "liberty"} {
  foreach file $files {
    set before [lmap library [get_libs -quiet *] {get_name $library}]
    read_liberty $file
    set library [lsearch -inline -not -exact [lmap library [get_libs -quiet *] {get_name $library}] $before]
    set cell [get_lib_cells -quiet $library/hydrangea]
    if {$cell eq ""} {
      error "$file holds no cell hydrangea"
    }
    set arcs [llength [$cell timing_arc_sets]]
    if {$arcs == 0} {
      error "$file has no timing arcs"
    }
    set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
    puts "liberty: $file $library $arcs arc sets, pins: $pins"
  }
}

# Read one mode's constraints on the netlist (OpenSTA)
if {$view eq "sdc"} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design hydrangea
  read_sdc $files
  puts "sdc: $files clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}
