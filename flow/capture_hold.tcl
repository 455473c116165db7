# Capture hold repair in two passes
#
# In capture clk_scan runs at 40 ns, so the capture constraints leave every
# path tens of nanoseconds of setup slack, and hold repair puts its delay
# cells on the first net of a path whose loads miss hold, wherever that
# net is. In full-b54fa7d it put two sg13g2_dlygate4sd3_1 (0.66 and 0.73 ns
# at the slow corner) on the host receiver's word FIFO read multiplexer
# outputs, for the FIFO storage to pkt_demux crossing, which is a
# single-clock path between the host and core trees only in capture. The
# same multiplexer outputs carry the read pointer's select paths into
# pkt_demux remaining[0] in func, which then missed setup by 0.113 ns at
# sign-off; and the func setup repair after it sized another such delay cell
# down to a buffer, which left the crossing at -0.045 ns capture hold at
# the fast corner.
#
# The first pass therefore reads the capture constraints with clk_scan at
# the func period of clk_core, the func setup uncertainty, and the test
# ports' budgets at the same 50% of that period. Hold repair inserts a
# delay cell only where the loads' setup slack exceeds the hold miss plus
# the margin, so on paths that func shares with capture the delay moves to
# the nets that func does not time tightly: for the crossing above, the
# FIFO storage outputs, which func times only as an asynchronous crossing.
# The second pass, at the capture constraints themselves, repairs whatever
# the first could not place, so capture hold is repaired in full as before.

# Write the capture constraints at the func period into build_dir and
# return the file's name.
proc capture_sdc_at_func_period {build_dir} {
  set period 8.333
  set half [expr {$period / 2.0}]
  set in [open constraints/test.sdc]
  set text [read $in]
  close $in
  set subs [list \
    {create_clock -name clk_scan -period 40.0 } "create_clock -name clk_scan -period $period " 1 \
    {set_clock_uncertainty -setup 1.20 } {set_clock_uncertainty -setup 0.25 } 3 \
    {-max 20.0 } "-max $half " 2]
  foreach {from to count} $subs {
    set found [regsub -all -- [string map {. \\. - \\- ( \\( ) \\)} $from] $text $to text]
    if {$found != $count} {
      error "capture hold: '$from' found $found times in the test constraints, $count expected"
    }
  }
  set test_file $build_dir/capture_func_test.sdc
  set out [open $test_file w]
  puts $out $text
  close $out
  set in [open constraints/capture.sdc]
  set text [read $in]
  close $in
  if {[regsub -all -- {source constraints/test\.sdc} $text "source $test_file" text] != 1} {
    error "capture hold: the capture constraints do not read the test constraints once"
  }
  set file $build_dir/capture_func.sdc
  set out [open $file w]
  puts $out $text
  close $out
  return $file
}

# Both passes; exclusions is a script of set_false_path commands that the
# caller's mode needs after each load. load_mode is the caller's.
proc repair_capture_hold {build_dir hold_margin setup_margin exclusions} {
  load_mode [capture_sdc_at_func_period $build_dir]
  eval $exclusions
  puts "capture hold, first pass at the func period"
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -repair_tns 100
  report_worst_slack -min
  log_step "capture hold repair at the func period"
  load_mode constraints/capture.sdc
  eval $exclusions
  puts "capture hold, second pass at the capture period"
  report_worst_slack -min
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -repair_tns 100
  log_step "capture hold repair"
}
