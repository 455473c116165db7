# Libraries, corners and stage setup

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/hydrangea"}]

# slow and fast corners, SRAM and pad views in both
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# An instance's name without the escapes of its brackets
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Read a stage's database with the functional constraints and wire models.
proc load_stage {odb} {
  read_db $odb
  read_sdc constraints/func.sdc
  source flow/parasitics.tcl
  set_dont_use [concat [get_lib_cells sg13g2_IOPad*] [get_lib_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}]]
}

# Put a chain of delay cells in front of one input pin
# The cells stand at the given point for detailed placement to legalize, and
# are held against later sizing and removal.
proc insert_delays {sink masters prefix x y} {
  set block [ord::get_db_block]
  set previous [$sink getNet]
  set delays {}
  foreach master $masters {
    set stage [llength $delays]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$stage]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${prefix}_${stage}_net]
    [$delay findITerm A] connect $previous
    [$delay findITerm X] connect $output
    lappend delays $delay
    set previous $output
  }
  if {[llength $delays]} {
    $sink disconnect
    $sink connect $previous
  }
  foreach delay $delays {
    $delay setDoNotTouch 1
  }
}

# The core point nearest an output pad, where the ECO puts its delay chain
proc chain_point {pad} {
  set core [[ord::get_db_block] getCoreArea]
  set box [$pad getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  return [list $x $y]
}

# The sites kept for a pad's chain: the two rows nearest its chain point,
# 50 sites wide around it, the width of the longest chain.
proc chain_reserve_box {pad} {
  lassign [chain_point $pad] x y
  set nearest {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    lappend nearest [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  if {[llength $nearest] < 2} {
    error "fewer than two rows reach the chain point of [$pad getName]"
  }
  set nearest [lsort -integer -index 0 $nearest]
  set first [[lindex $nearest 0 1] getBBox]
  set second [[lindex $nearest 1 1] getBBox]
  set site [[[lindex $nearest 0 1] getSite] getWidth]
  set width [expr {50 * $site}]
  set left [expr {max([$first xMin], [$second xMin])}]
  set right [expr {min([$first xMax], [$second xMax])}]
  set x0 [expr {$left + round(($x - $width / 2 - $left) / double($site)) * $site}]
  set x0 [expr {min(max($x0, $left), $right - $width)}]
  return [list $x0 [expr {min([$first yMin], [$second yMin])}] [expr {$x0 + $width}] \
    [expr {max([$first yMax], [$second yMax])}]]
}

# Print the time since the stage began.
set ::stage_start [clock seconds]
proc log_step {step} {
  puts [format "-- %s done at %d s" $step [expr {[clock seconds] - $::stage_start}]]
}

# Report timing at the slow corner, where the core clock is judged: the worst
# setup slack of each path group, and of clk_core between registers alone.
proc report_stage_timing {stage} {
  puts "== $stage timing, slow corner"
  foreach group {clk_core clk_host clk_panel host_credit_clk panel_clk asynchronous} {
    set paths [find_timing_paths -path_delay max -corner slow -path_group $group -group_path_count 1]
    if {[llength $paths]} {
      puts [format "%-16s worst setup slack %7.3f ns" $group [get_property [lindex $paths 0] slack]]
    }
  }
  set paths [find_timing_paths -path_delay max -corner slow -path_group clk_core -group_path_count 1 \
    -from [all_registers] -to [all_registers]]
  if {[llength $paths]} {
    puts [format "%-16s worst setup slack %7.3f ns, registers only" clk_core [get_property [lindex $paths 0] slack]]
  }
  report_tns
  report_wns
  report_checks -path_delay max -corner slow -group_path_count 3 -format end
  report_checks -path_delay min -corner fast -group_path_count 3 -format end
}
