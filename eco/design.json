{
  "top": "railhead",
  "files": ["build/eco/src/rtl/rh_pkg.sv", "build/eco/src/rtl/rh_sync.sv", "build/eco/src/rtl/rh_reset_sync.sv", "build/eco/src/rtl/rh_clock_gate.sv", "build/eco/src/rtl/rh_adder.sv",
            "build/eco/src/rtl/rh_imem.sv", "build/eco/src/rtl/rh_regfile.sv", "build/eco/src/rtl/rh_dmem.sv", "build/eco/src/rtl/rh_event.sv", "build/eco/src/rtl/rh_sched.sv",
            "build/eco/src/rtl/rh_host_slave.sv", "build/eco/src/rtl/rh_host_regs.sv", "build/eco/src/rtl/rh_periph_master.sv", "build/eco/src/rtl/rh_fetch.sv",
            "build/eco/src/rtl/rh_decode.sv", "build/eco/src/rtl/rh_operand.sv", "build/eco/src/rtl/rh_mul.sv", "build/eco/src/rtl/rh_div.sv", "build/eco/src/rtl/rh_execute.sv",
            "build/eco/src/rtl/rh_lsu.sv", "build/eco/src/rtl/railhead.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_fabric", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "railhead_tb",
    "files": ["build/eco/src/tb/host_master_bfm.sv", "build/eco/src/tb/periph_slave_model.sv", "build/eco/src/tb/railhead_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "seconds": 5,
    "plusargs": ["+test=isa", "+test=workload", "+test=fpp", "+test=edf", "+test=llf", "+test=gp",
                 "+test=events", "+test=periph", "+test=divide", "+test=host", "+test=reset_core", "+test=reset_fabric"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/machine.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": ["Implementing Real-time Scheduling Within a Multithreaded Java Microcontroller"]}
}
