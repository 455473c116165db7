# Hand-off constraints of one mode

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_SDC_OUT)
set start [clock seconds]

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design hydrangea

# Read the mode's own files on the final netlist
foreach sdc $::env(HANDOFF_SDC) {
  read_sdc $sdc
}

# Propagate the clocks of the routed trees
set_propagated_clock [all_clocks]
puts "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"
write_sdc -no_timestamp $out
puts [format "wrote %s in %d s" $out [expr {[clock seconds] - $start}]]
