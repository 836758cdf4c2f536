# ANTENNAS
# The SRAM inputs carry the gate area of the run-time LEF copies, so nets into them
# are repaired here too.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas
global_connect
