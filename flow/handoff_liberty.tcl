# Hand-off timing model of one corner

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_LIBERTY)
set start [clock seconds]

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design hydrangea
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}

# Drop the forwarded clocks
# A generated clock on an output port becomes the reference of its own
# pin's arcs in the model (a clock-to-output arc from the output itself),
# which OpenSTA then refuses. Without it the forwarded clocks and
# host_credit are timed from their source clock pins.
delete_generated_clock [get_clocks -quiet {host_credit_clk panel_clk}]
set_propagated_clock [all_clocks]
puts "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Read the corner's SPEF back
# A driver may lack parasitics only where it has no wire: an unconnected
# output (spare cells, the tree's dummy loads) or a port on its pad.
read_spef $::env(HANDOFF_SPEF)
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]} {
  error "no parasitic annotation summary"
}
set unwired 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line - name]} continue
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "unannotated driver $name is not in the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq "" || $net eq "NULL"} {
    incr unwired
    continue
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![string match u_pad_*/pad [get_full_name $load]]} {
      error "driver $name has no parasitics, and it drives [get_full_name $load]"
    }
  }
}
puts [format "SPEF read in %d s: %d drivers without parasitics, %d of them unconnected, the rest between a pad and its port" \
  [expr {[clock seconds] - $start}] $unannotated $unwired]

# Write the model
# The model is written in a session of its own for each corner, since with
# several corners loaded every model takes the slow corner's delays.
report_checks -path_delay max -format end -group_path_count 1
write_timing_model -library_name hydrangea_$corner -cell_name hydrangea $out
puts [format "wrote %s in %d s" $out [expr {[clock seconds] - $start}]]
