read_db $::env(HANDOFF_ODB)

# The technology LEF gives the cuts no resistance. These are the kit's typical
# contact and via resistances in ohms a cut, as the sign-off extracts with.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
