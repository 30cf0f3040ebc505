{
  "top": "vdp",
  "files": [
    "rtl/vdp_pkg.sv",
    "rtl/vdp.sv",
    "rtl/vdp_accumulator.sv",
    "rtl/vdp_alu.sv",
    "rtl/vdp_axi_slave.sv",
    "rtl/vdp_clock_gate.sv",
    "rtl/vdp_core.sv",
    "rtl/vdp_ctrl_regs.sv",
    "rtl/vdp_decode.sv",
    "rtl/vdp_dma_port.sv",
    "rtl/vdp_dma_queue.sv",
    "rtl/vdp_lane_shifter.sv",
    "rtl/vdp_mac_unit.sv",
    "rtl/vdp_mem_address.sv",
    "rtl/vdp_multiplier.sv",
    "rtl/vdp_operand.sv",
    "rtl/vdp_prefix_adder.sv",
    "rtl/vdp_regfile.sv",
    "rtl/vdp_regfile_entry.sv",
    "rtl/vdp_reset_sync.sv",
    "rtl/vdp_sad.sv",
    "rtl/vdp_scratchpad.sv",
    "rtl/vdp_shifter.sv",
    "rtl/vdp_skid.sv",
    "rtl/vdp_sram.sv",
    "rtl/vdp_stage_register.sv",
    "rtl/vdp_sync2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdp_tb",
    "files": [
      "tb/vdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=alu",
      "+test=mac",
      "+test=shift",
      "+test=forward",
      "+test=memory",
      "+test=dma",
      "+test=control",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sad_cycles_per_candidate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Research on the Instruction Set of an Application-Specific Video Processor and Design of Its Datapath (master's thesis, Zhejiang University), chapters 3 and 5",
      "Research on Encoding and Storage Technology in a DVR System and Its FPGA Implementation (master's thesis), chapters 2 and 3"
    ]
  }
}
