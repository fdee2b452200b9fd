{
  "top": "ctc_top",
  "files": [
    "rtl/variant/ctc_variant_fastclear.sv",
    "rtl/common/ctc_pkg.sv",
    "rtl/common/ctc_sync.sv",
    "rtl/common/ctc_reset_sync.sv",
    "rtl/common/ctc_clock_gate.sv",
    "rtl/common/ctc_skid.sv",
    "rtl/common/ctc_sram_128x64.sv",
    "rtl/common/ctc_sram_256x64.sv",
    "rtl/slice/ctc_slice_pkg.sv",
    "rtl/slice/ctc_slice_arbiter.sv",
    "rtl/slice/ctc_slice_arrays.sv",
    "rtl/slice/ctc_slice_command.sv",
    "rtl/slice/ctc_slice_fill.sv",
    "rtl/slice/ctc_slice_flush.sv",
    "rtl/slice/ctc_slice_issue.sv",
    "rtl/slice/ctc_slice_lookup.sv",
    "rtl/slice/ctc_slice_miss.sv",
    "rtl/slice/ctc_slice_pending.sv",
    "rtl/slice/ctc_slice_state.sv",
    "rtl/slice/ctc_slice_write_buffer.sv",
    "rtl/slice/ctc_slice_writeback.sv",
    "rtl/slice/ctc_slice.sv",
    "rtl/top/ctc_apb.sv",
    "build/fastclear_regs/src/rtl/top/ctc_regs.sv",
    "rtl/top/ctc_port.sv",
    "rtl/top/ctc_xbar_queue.sv",
    "rtl/top/ctc_xbar_output.sv",
    "rtl/top/ctc_crossbar.sv",
    "rtl/top/ctc_clear_generator.sv",
    "rtl/top/ctc_clear.sv",
    "rtl/top/ctc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctc_tb",
    "files": [
      "tb/ctc_ref_model.sv",
      "build/fastclear_regs/src/tb/ctc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,clear_lines",
      "+test=misses,replay_room",
      "+test=tables,clear_order",
      "+test=evict,set_race",
      "+test=crossbar,port_stream,clear_start",
      "+test=opcodes,clear_errors",
      "+test=registers",
      "+test=flush,flush_miss,flush_idle",
      "+test=core_reset,reset_acked",
      "+test=apb_reset,clear_reset",
      "+test=random,clear_traffic"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/ctc_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "ctc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ctc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
