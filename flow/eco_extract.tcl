# Extraction of the ECO routes

source flow/load.tcl
load_stage $build/eco.odb
source flow/extraction.tcl
extract_parasitics -ext_model_file $rules
# The first round's extraction unless ECO_EXTRACT names another
set name [expr {[info exists ::env(ECO_EXTRACT)] ? $::env(ECO_EXTRACT) : "eco_first"}]
write_spef $build/$name.spef
