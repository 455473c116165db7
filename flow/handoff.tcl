# Hand-off LEF, netlist and SPEF

set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set corners $::env(HANDOFF_CORNERS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set ::step_start [clock seconds]
proc report_written {path} {
  puts [format "wrote %s in %d s" $path [expr {[clock seconds] - $::step_start}]]
  set ::step_start [clock seconds]
}

read_db $odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "die %.3f %.3f um, %d ports" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [llength [$block getBTerms]]]

# Drop the escapes of slashes in names
# The tree builder and repair escape the slashes in the names that they take
# from hierarchical nets, and the SPEF writer does not keep every escape: a
# session that read the database with its SPEF missed a cloned clock mux and
# its nets. Plain names serve the database and the netlist alike.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}
puts "Renamed $renamed instances and nets"
set ::step_start [clock seconds]

# Keep the bond pads alone as pins
# The grid's TopMetal2 straps are also pin shapes of VDD and VSS in the
# database, and a package tool would take them for bond sites.
set bond_pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "COVER"} {
    lappend bond_pads [$inst getBBox]
  }
}
set trimmed 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set kept {}
    foreach box [$bpin getBoxes] {
      set on_pad 0
      foreach pad $bond_pads {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] &&
            [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
          set on_pad 1
          break
        }
      }
      if {$on_pad} {
        lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr trimmed
      }
    }
    if {[llength $kept] == [llength [$bpin getBoxes]]} continue
    odb::dbBPin_destroy $bpin
    foreach shape $kept {
      set pad_pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pad_pin {*}$shape
      $pad_pin setPlacementStatus FIRM
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin on a bond pad"
  }
}
puts "Left out $trimmed pin shapes off the [llength $bond_pads] bond pads"

# Write the abstract
# Every layer that the layout uses is one obstruction over the die, since
# nothing may be routed across a finished chip.
write_abstract_lef -bloat_occupied_layers $out/hydrangea.lef
report_written $out/hydrangea.lef

# Write the netlist without physical-only cells
# Fillers, I/O fillers, corners and bond pads have no Liberty view, so a
# netlist that holds them cannot be linked for timing.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[$master getType] in {CORE_SPACER PAD_SPACER COVER}} {
    lappend physical [$master getName]
  }
}
puts "Netlist leaves out [join [lsort $physical] {, }]"
write_verilog -remove_cells $physical $out/hydrangea.v
report_written $out/hydrangea.v

# Restore the technology LEF's cut resistances
# The platform's RC script, which every stage sources, sets the vias to a
# tenth of the technology LEF's values in the database. Extraction reads
# them from there.
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $platform_dir/lef/sg13g2_tech.lef
foreach layer [[$lef_db getTech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set own [[ord::get_db_tech] findLayer [$layer getName]]
  puts [format "%-8s %6.2f ohm (database %.2f)" [$layer getName] [$layer getResistance] [$own getResistance]]
  $own setResistance [$layer getResistance]
}
odb::dbDatabase_destroy $lef_db

# Extract the routed wires with the kit's rules
# The kit gives one extraction model at nominal. Sign-off scales its
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, and each
# corner's SPEF carries the same scale in its capacitance unit.
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
puts [format "extraction took %d s" [expr {[clock seconds] - $::step_start}]]
file mkdir $out/spef
write_spef $out/spef/nominal.spef
foreach corner $corners {
  set scale [expr {[string match slow* $corner] ? 1.12 : [string match fast* $corner] ? 0.88 : 1}]
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $out/spef/nominal.spef > $out/spef/$corner.spef
  report_written $out/spef/$corner.spef
}
file delete $out/spef/nominal.spef
