# CLOCKS
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.375 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fabric}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their own delays take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# TEST CONTROLS
# The flow exports RAILHEAD_SCAN_FREE to leave the scan enable free, so that
# placement and repair also buffer it and repair hold on the shift paths.
if {![info exists ::env(RAILHEAD_SCAN_FREE)]} {
  # Functional mode: every scan flop takes its D input and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
}
# Functional mode: rst_core_n reaches the core flops only through u_reset_core.
# scan_mode is held in the flow too. Left free, its half-cycle input budget ran
# through the reset bypass into clock-gate enables and recovery checks that exist
# in neither mode of the sign-off, and the tree step held gates back for them
# (run cts-7).
set_case_analysis 0 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# SLEW LIMIT
# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets. They are
# held to this design limit instead, which the flow repairs against.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# Host slave, clk_fabric
set host_inputs [get_ports {hs_hsel hs_haddr[*] hs_htrans[*] hs_hwrite hs_hsize[*] hs_hburst[*] hs_hprot[*] hs_hwdata[*] hs_hready}]
set host_outputs [get_ports {hs_hreadyout hs_hresp hs_hrdata[*]}]
set_input_delay {*}$fabric -max 10.0 $host_inputs
set_input_delay {*}$fabric -min 0.0 $host_inputs
set_output_delay {*}$fabric -max 9.0 $host_outputs
set_output_delay {*}$fabric -min 0.0 $host_outputs

# Peripheral master, clk_fabric
set peripheral_inputs [get_ports {pm_hrdata[*] pm_hready pm_hresp}]
set peripheral_outputs [get_ports {pm_haddr[*] pm_htrans[*] pm_hwrite pm_hsize[*] pm_hburst[*] pm_hprot[*] pm_hmastlock pm_hwdata[*]}]
set_input_delay {*}$fabric -max 8.0 $peripheral_inputs
set_input_delay {*}$fabric -min 0.0 $peripheral_inputs
set_output_delay {*}$fabric -max 8.0 $peripheral_outputs
set_output_delay {*}$fabric -min 0.0 $peripheral_outputs

# Events and deadline misses, clk_core
set_input_delay {*}$core -max 5.0 [get_ports {event_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {event_in[*]}]
set_output_delay {*}$core -max 5.6 [get_ports {deadline_miss[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {deadline_miss[*]}]

# Fabric reset, released by the system on a clk_fabric edge
set_input_delay {*}$fabric -max 10.0 [get_ports rst_fabric_n]
set_input_delay {*}$fabric -min 0.0 [get_ports rst_fabric_n]

# Test controls
set_input_delay {*}$core -max 6.25 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]

# Scan ports: chains 0 to 6 run on clk_core, chain 7 on clk_fabric
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 6.25 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 6.25 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS CORE RESET
# rst_core_n is asserted at any time and released through u_reset_core, so only a
# bound of one core period is kept on it, and no hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# CLOCK DOMAIN CROSSINGS
# The clocks are asynchronous. Every path between them ends on an rh_sync first stage
# or on a word held until a synchronized toggle qualifies it, so each is bounded by
# one destination period and has no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# The fabric reset reaches the core-side synchronizers as a level, and its 10 ns input
# delay is the system's release time within the fabric cycle. The bound is one core
# period after that release, so the wire from the west edge to the hub fits.
set_max_delay 22.5 -ignore_clock_latency -from [get_ports rst_fabric_n] -to [get_pins -hierarchical {*u_fabric_running_sync.meta_q*/D}]
