{
  "top": "hib_lane",
  "files": [
    "rtl/hib_pkg.sv",
    "rtl/hib_clock_gate.sv",
    "rtl/hib_sync.sv",
    "rtl/hib_reset_sync.sv",
    "rtl/hib_sram_1p.sv",
    "rtl/hib_lane_ingress.sv",
    "rtl/hib_lane_table.sv",
    "rtl/hib_lane_pipe.sv",
    "rtl/hib_lane_geometry.sv",
    "rtl/hib_lane_seed_rom.sv",
    "rtl/hib_lane_recip.sv",
    "rtl/hib_lane_tof.sv",
    "rtl/hib_lane_quantizer.sv",
    "rtl/hib_lane_egress.sv",
    "rtl/hib_lane_config_register.sv",
    "rtl/hib_lane_counter.sv",
    "rtl/hib_lane_regs.sv",
    "rtl/hib_lane_mbist.sv",
    "rtl/hib_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hib_tb",
    "files": [
      "rtl/hib_sram_2p.sv",
      "rtl/hib_inc_ingress.sv",
      "rtl/hib_crossbar.sv",
      "rtl/hib_merge_queue.sv",
      "rtl/hib_bank.sv",
      "rtl/hib_frame_ctrl.sv",
      "rtl/hib_readout.sv",
      "rtl/hib_bin.sv",
      "rtl/hib_apb_slave.sv",
      "rtl/hib_regs.sv",
      "rtl/hib_mbist.sv",
      "rtl/hib_tap.sv",
      "rtl/hib.sv",
      "tb/hib_sram_fault_pkg.sv",
      "tb/hib_reference_pkg.sv",
      "tb/hib_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane_table.hex",
      "tests/cases/lane_config.hex",
      "tests/cases/lane_events.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=vectors",
      "+test=fold",
      "+test=frames",
      "+test=readout",
      "+test=tables",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_faults",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=apb_resets +verilator+rand+reset+2 +verilator+seed+12"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/hib_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hib_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
