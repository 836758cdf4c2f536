include = "signoff/railhead_eco.limits.toml"
# The design names the patched copies under build/eco/src, which make eco-src
# writes from the patches in eco/. Run it first.
design = "eco/design.json"

# Every tool gets four times its usual time on this flat design of ten SRAMs and about 50,000 cells
patience = 4

# The flow's build folder; another one is judged with -D work=build/NAME. The base
# revision's build holds the database that the ECO starts from.
[vars]
work = "build/railhead_eco"
base = "build/railhead"

[files]
synth = "$work/results/sky130hd/railhead/base/1_2_yosys.v"
odb = "$work/results/sky130hd/railhead/base/6_final.odb"
gds = "$work/results/sky130hd/railhead/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The flow's LEF copies give every SRAM input a gate area, so the antenna check sees
# the nets into the macros. Timing uses the kit's typical Liberty.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$work/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$work/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$work/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

# TIMING
# Both SDCs set this design limit, and the SRAM pins listed below are held to it
[timing]
max_slew_ns = 0.75

[[timing.macro_pin]]
name = ["*u_bank*/addr0", "*u_bank*/addr1", "*u_bank*/wmask0",
        "*u_copy_*/addr0", "*u_copy_*/addr1", "*u_copy_*/wmask0",
        "*u_lane*/addr0", "*u_lane*/addr1", "*u_lane*/wmask0"]
reason = "the SRAM Liberty limits these inputs to 0.04 ns, which no cell meets at the slow corner"

# Clocks and resets
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "rst_fabric_n"
input_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Test ports, at half the period of their clock
[[timing.port]]
name = "scan_en"
input_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_mode"
input_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Functional ports during shift keep their functional budgets
[[timing.port]]
name = "hs_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "pm_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "event_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "deadline_miss*"
modes = ["shift"]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# POWER
# The chip's met5 grid continues from both ends of every strap, and nowhere else
# feeds the block. The points stand at the strap ends of the flow's grid, and
# scripts/check_floorplan.py holds them to it.
[power]
sources.VDD = [
  ["met5", 0.80, 51.68], ["met5", 3519.12, 51.68],
  ["met5", 0.80, 106.08], ["met5", 3519.12, 106.08],
  ["met5", 0.80, 160.48], ["met5", 3519.12, 160.48],
  ["met5", 0.80, 214.88], ["met5", 3519.12, 214.88],
  ["met5", 0.80, 269.28], ["met5", 3519.12, 269.28],
  ["met5", 0.80, 323.68], ["met5", 3519.12, 323.68],
  ["met5", 0.80, 378.08], ["met5", 3519.12, 378.08],
  ["met5", 0.80, 432.48], ["met5", 3519.12, 432.48],
  ["met5", 0.80, 486.88], ["met5", 3519.12, 486.88],
  ["met5", 0.80, 541.28], ["met5", 3519.12, 541.28],
  ["met5", 0.80, 595.68], ["met5", 3519.12, 595.68],
  ["met5", 0.80, 650.08], ["met5", 3519.12, 650.08],
  ["met5", 0.80, 704.48], ["met5", 3519.12, 704.48],
  ["met5", 0.80, 758.88], ["met5", 3519.12, 758.88],
  ["met5", 0.80, 813.28], ["met5", 3519.12, 813.28],
  ["met5", 0.80, 867.68], ["met5", 3519.12, 867.68],
  ["met5", 0.80, 922.08], ["met5", 3519.12, 922.08],
  ["met5", 0.80, 976.48], ["met5", 3519.12, 976.48],
]
sources.VSS = [
  ["met5", 0.80, 24.48], ["met5", 3519.12, 24.48],
  ["met5", 0.80, 78.88], ["met5", 3519.12, 78.88],
  ["met5", 0.80, 133.28], ["met5", 3519.12, 133.28],
  ["met5", 0.80, 187.68], ["met5", 3519.12, 187.68],
  ["met5", 0.80, 242.08], ["met5", 3519.12, 242.08],
  ["met5", 0.80, 296.48], ["met5", 3519.12, 296.48],
  ["met5", 0.80, 350.88], ["met5", 3519.12, 350.88],
  ["met5", 0.80, 405.28], ["met5", 3519.12, 405.28],
  ["met5", 0.80, 459.68], ["met5", 3519.12, 459.68],
  ["met5", 0.80, 514.08], ["met5", 3519.12, 514.08],
  ["met5", 0.80, 568.48], ["met5", 3519.12, 568.48],
  ["met5", 0.80, 622.88], ["met5", 3519.12, 622.88],
  ["met5", 0.80, 677.28], ["met5", 3519.12, 677.28],
  ["met5", 0.80, 731.68], ["met5", 3519.12, 731.68],
  ["met5", 0.80, 786.08], ["met5", 3519.12, 786.08],
  ["met5", 0.80, 840.48], ["met5", 3519.12, 840.48],
  ["met5", 0.80, 894.88], ["met5", 3519.12, 894.88],
  ["met5", 0.80, 949.28], ["met5", 3519.12, 949.28],
  ["met5", 0.80, 1003.68], ["met5", 3519.12, 1003.68],
]

# CROSSINGS
# Each bridge passes a request toggle one way and an acknowledge toggle back
[[crossing]]
scheme = "synchroniser"
from = ["u_host_slave.request_q", "u_host_slave.acknowledge_q",
        "u_periph_master.request_q", "u_periph_master.acknowledge_q"]
reason = "bridge request and acknowledge toggles"

# Each bridge half sees the other domain's reset as a level through rh_sync. The
# fabric reset is timed on clk_fabric, so only its path into the core is named here.
# Synthesis merges the equal synchronizers of the two bridges into one.
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.sync_q"]
reason = "the core reset level, applied by the fabric halves of the bridges as a synchronous clear"

[[crossing]]
scheme = "synchroniser"
from = ["rst_fabric_n"]
to = ["*.u_fabric_running_sync.meta_q"]
reason = "the fabric reset level, applied by the core halves of the bridges as a synchronous clear"

[[crossing]]
scheme = "qualified"
from = ["u_host_slave.addr_q", "u_host_slave.write_q", "u_host_slave.size_q", "u_host_slave.wdata_q",
        "u_host_slave.response_rdata_q", "u_host_slave.response_error_q"]
reason = "host request and answer words, held until the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_periph_master.g_slot*.addr_q", "u_periph_master.g_slot*.write_q", "u_periph_master.g_slot*.size_q",
        "u_periph_master.g_slot*.wdata_q", "u_periph_master.current_q",
        "u_periph_master.hrdata_q", "u_periph_master.hresp_q"]
reason = "peripheral slot words and bus response, held until the toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted at once and released through the two flops of u_reset_core"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "scan_mode passes the port straight to the core flops, and the tester holds it inactive during shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hs_hburst", "hs_hprot", "hs_htrans[0]"]
reason = "the host slave ignores burst and protection attributes and tells transfers apart by HTRANS[1] alone"

[[allow]]
what = "constant_output"
names = ["pm_hburst", "pm_hprot", "pm_hmastlock", "pm_htrans[0]", "pm_hsize[2]"]
reason = "the peripheral master makes single, non-locked, privileged data transfers of at most a word"

# FROZEN
# The ECO is a stage on the base revision's final database. Its new registers join
# existing clock leaves, so the tree gains their sinks, and the gates that it leaves
# without loads are removed.
[frozen]
start = "$base/results/sky130hd/railhead/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "u_lsu.host_wait_q*", "u_lsu.starve_q*",
  "u_lsu.host_wait_copy_q*", "u_lsu.starve_copy_q*", "u_lsu.hrt_copy_q*",
  "u_execute.e_valid_copy_q*", "u_host_regs.aborted_copy_q*",
  "_31044_", "_33828_",
  "place13988", "place15777", "place15778", "place15779", "place15780", "place15781",
  "place15811", "place15812", "place16125", "place16127", "place16128",
]
reason = "the ECO's 18 new registers (host_wait_q and starve_q of the arbiter, and the copies without reset from which the lane row and data are selected) join existing clk_core leaves, so the tree gains 18 sinks; the lane select and the host announcement are driven by the patch's own gates, which leaves two inverters and ten buffers of u_lsu.host_select_q and one buffer of host_dmem_announce without loads, and the patch removes them (names from eco-8 on clean-8's final database)"

# ECO SIZE
# The specification's limit on cells added or moved by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150
