{
  "top": "railhead",
  "files": ["rtl/rh_pkg.sv", "rtl/rh_sync.sv", "rtl/rh_reset_sync.sv", "rtl/rh_clock_gate.sv", "rtl/rh_adder.sv",
            "rtl/rh_imem.sv", "rtl/rh_regfile.sv", "rtl/rh_dmem.sv", "rtl/rh_event.sv", "rtl/rh_sched.sv",
            "rtl/rh_host_slave.sv", "rtl/rh_host_regs.sv", "rtl/rh_periph_master.sv", "rtl/rh_fetch.sv",
            "rtl/rh_decode.sv", "rtl/rh_operand.sv", "rtl/rh_mul.sv", "rtl/rh_div.sv", "rtl/rh_execute.sv",
            "rtl/rh_lsu.sv", "rtl/railhead.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_fabric", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "railhead_tb",
    "files": ["tb/host_master_bfm.sv", "tb/periph_slave_model.sv", "tb/railhead_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": ["+test=isa", "+test=workload", "+test=fpp", "+test=edf", "+test=llf", "+test=gp",
                 "+test=events", "+test=periph", "+test=divide", "+test=host", "+test=reset_core", "+test=reset_fabric"]
  },
  "spec": "doc/specification.rst",
  "model": "model/machine.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Implementing Real-time Scheduling Within a Multithreaded Java Microcontroller"]}
}
