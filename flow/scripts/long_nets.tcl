# LONG WIRES
# The global route goes round the full hub channels, and the detailed router
# follows its guides. In clean-8's final database 11 nets had wires over three
# times their pin box plus 300 um, among them the leaf net of the data lanes'
# read clock (1,765 um for 330 um, 585 ps at its pins) and a clk_core trunk
# (2,467 um for 463 um). Each such net loses its wire and gets one guide per
# layer over its pin box, and the next route takes it through the channel
# (run longnets-1). Wire lengths are read in Python, which the Tcl API of the
# database does not give.
exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(RAILHEAD_FLOW_DIR)/scripts/long_nets.py -- \
  $::env(RESULTS_DIR)/$::env(LONG_NETS_INPUT).odb $::env(RESULTS_DIR)/5_4_long_placed.odb >@ stdout 2>@ stderr
file copy -force $::env(RESULTS_DIR)/$::env(LONG_NETS_INPUT).sdc $::env(RESULTS_DIR)/5_4_long_placed.sdc
