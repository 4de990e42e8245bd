{
  "top": "fltx",
  "files": [
    "rtl/fltx_sync.sv",
    "rtl/fltx_reset_sync.sv",
    "rtl/fltx_reset_delay.sv",
    "rtl/fltx_clock_gate.sv",
    "rtl/fltx_memory_clock_gate.sv",
    "rtl/fltx_sram_256x32.sv",
    "rtl/fltx_sram_64x28.sv",
    "rtl/fltx_bank_ctrl.sv",
    "rtl/fltx_frame_ctrl.sv",
    "rtl/fltx_payload_buffer.sv",
    "rtl/fltx_subcarrier_buffer.sv",
    "rtl/fltx_async_fifo.sv",
    "rtl/fltx_ingress_writer.sv",
    "rtl/fltx_ingress.sv",
    "rtl/fltx_rs_multiplier.sv",
    "rtl/fltx_rs_encoder.sv",
    "rtl/fltx_conv_encoder.sv",
    "rtl/fltx_interleaver.sv",
    "rtl/fltx_mapper.sv",
    "rtl/fltx_cc_lane.sv",
    "rtl/fltx_cc_solver.sv",
    "rtl/fltx_ifft_butterfly.sv",
    "rtl/fltx_ifft_multiplier.sv",
    "rtl/fltx_ifft64.sv",
    "rtl/fltx_cp_window.sv",
    "rtl/fltx_egress.sv",
    "rtl/fltx_regs_core.sv",
    "rtl/fltx_regs.sv",
    "rtl/fltx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "axil_clk",
      "period_ns": 1.4814,
      "target_ns": 1.4814
    },
    {
      "port": "mac_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fltx_tb",
    "files": [
      "tb/fltx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_mac",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_short",
      "+test=reset_sweep",
      "+test=reset_regs",
      "+test=channels",
      "+test=backpressure",
      "+test=table",
      "+test=malformed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fltx_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "L-DACS1 System Definition Proposal: Deliverable D2"
    ]
  }
}