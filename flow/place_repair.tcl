# Placement repair

# The test pins are held by case analysis, which keeps repair_design off their
# nets, so the hold is lifted while it buffers them.
estimate_parasitics -placement
set test_pins [get_ports {test_mode scan_en bist_start}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
log_step "design repair"
# Rebuffering strung dozens of buffers onto side paths here and then failed
# on them, so setup repair only sizes, swaps pins and removes buffers. CI
# leaves it out (SETUP_REPAIR=0) and writes place_ci.odb instead.
set setup_repair [expr {![info exists ::env(SETUP_REPAIR)] || $::env(SETUP_REPAIR)}]
if {$setup_repair} {
  repair_timing -setup -sequence "unbuffer,sizeup,swap" -skip_last_gasp
}
