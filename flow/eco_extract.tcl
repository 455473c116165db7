# Extraction of the first ECO routes

source flow/load.tcl
load_stage $build/eco.odb
source flow/extraction.tcl
extract_parasitics -ext_model_file $rules
write_spef $build/eco_first.spef
