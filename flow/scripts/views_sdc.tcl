foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The mode's SDC sets its port budgets against the built tree, at this corner
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_SDC)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
