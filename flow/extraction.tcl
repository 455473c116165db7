# Routed extraction

# Restore the technology LEF's cut resistances
# The platform's RC script sets the vias in the database to a tenth of the
# technology LEF's values, and extraction reads them from there.
set lef_db [odb::dbDatabase_create]
odb::read_lef $lef_db $platform_dir/lef/sg13g2_tech.lef
foreach layer [[$lef_db getTech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    [[ord::get_db_tech] findLayer [$layer getName]] setResistance [$layer getResistance]
  }
}
odb::dbDatabase_destroy $lef_db

# Read the nominal extraction at each corner
# Sign-off extracts at nominal and scales capacitance by 1.12 at the slow
# corner and 0.88 at the fast one; reading the nominal file at both left
# this stage 1.1 ns optimistic on the routed database.
proc scaled_spef {base} {
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $base.spef > ${base}_$corner.spef
    read_spef -corner $corner ${base}_$corner.spef
  }
}

# Extraction rules of the kit
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 X
