# Output port slack at one corner

set corner $::env(ECO_CORNER)
set database $::env(ECO_DATABASE)
set spef $::env(ECO_SPEF)
set table $::env(ECO_TABLE)
puts "Output ports at the $corner corner: $database, $spef"

# Pick the corner's libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
  slow {
    set libraries [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set sram_corner slow_1p08V_125C
  }
  fast {
    set libraries [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner"
  }
}
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $sram_dir/lib/${macro}_$sram_corner.lib
}
foreach file [concat $libraries [list $database $spef]] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# Load the design at this corner alone
# With one corner defined, the forwarded clocks panel_clk and
# host_credit_clk take this corner's own latency, which they do not when
# both corners share a session.
define_corners $corner
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Collect the drivers that the SPEF left without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set listed 1
  } elseif {$listed && [regexp {^\s+(\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  }
}
if {!$listed} {
  error "no parasitic annotation report for $spef"
}
puts "SPEF: $count drivers without parasitics"

# Estimate the wires of the chains
# The nets of the ECO's own delay cells and pad buffers that the SPEF does
# not hold are not routed yet. Each gets the stages' placement estimate over
# its pins' half perimeter, 1.546e-4 pF per micron scaled by 1.12 at slow
# and 0.88 at fast.
set wire_capacitance [expr {1.546e-4 * ($corner eq "slow" ? 1.12 : 0.88)}]
set block [ord::get_db_block]
set chain_length 0.0
set chain_nets [get_nets -quiet output_delay_*]
set estimated 0
foreach net $chain_nets {
  set db_net [$block findNet [get_full_name $net]]
  set driver [$db_net getFirstOutput]
  if {![dict exists $unannotated [[$driver getInst] getName]/[[$driver getMTerm] getName]]} continue
  incr estimated
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / [$block getDbUnitsPerMicron]}]
  set chain_length [expr {$chain_length + $length}]
  set_load [expr {$length * $wire_capacitance}] $net
}
puts [format "Chains: %d nets, %d estimated over %.0f um" [llength $chain_nets] $estimated $chain_length]

# Check that every driver on a path has parasitics
# The nets between a pad and its top-level pin are not extracted, and the
# chains' nets have their estimates.
proc check_annotated {path_end} {
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {![dict exists $::unannotated $name] || [string match output_delay_* $name]} continue
    if {[get_property $pin is_port] || [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} continue
    error "no parasitics on the net driven by $name in $::spef"
  }
}

# Find an unused lane's bit, whose data mux has both inputs tied off
proc tied_off {port} {
  set block [ord::get_db_block]
  set pad [$block findInst u_pad_[string map {[ _ ] {}} $port]]
  if {$pad eq "NULL"} {
    return 0
  }
  set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_mux2* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  foreach input {A0 A1} {
    set source [[[[$driver getInst] findITerm $input] getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Time every port on both edges of its clock
# A DDR bit must be timed at both edges of panel_clk. A port without any
# path is marked only when its data mux is tied off, and any other stops
# the run.
set rows {}
foreach port [get_ports {panel_data[*] host_credit}] {
  set name [get_full_name $port]
  set row [list $name]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -to $port -group_path_count 100 -endpoint_path_count 100]
    set worst {}
    set edges {}
    foreach path_end $paths {
      if {[$path_end is_unconstrained]} continue
      check_annotated $path_end
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      set edge [[$path_end target_clk_edge] transition]
      if {[lsearch $edges $edge] < 0} {
        lappend edges $edge
      }
    }
    if {$worst eq ""} {
      if {![tied_off $name]} {
        error "no $check path to $name, whose data mux is not tied off"
      }
      lappend row none
      continue
    }
    if {[string match panel_data* $name] && [llength $edges] != 2} {
      error "$check of $name is timed at edge $edges of panel_clk only"
    }
    lappend row [format %.3f $worst]
  }
  if {[llength [lsearch -all $row none]] == 1} {
    error "$name has a path for one check only: $row"
  }
  lappend rows $row
  puts [format "%-16s setup %8s  hold %8s" {*}$row]
}

# Write the table
set channel [open $table w]
puts $channel "# port, worst setup slack, worst hold slack (ns) at the $corner corner; none: no path"
foreach row $rows {
  puts $channel [join $row " "]
}
close $channel
puts "Output ports: [llength $rows] written to $table"
