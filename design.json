{
  "top": "argon_tq",
  "files": [
    "rtl/argon_tq_pkg.sv",
    "rtl/array_program_pkg.sv",
    "rtl/argon_tq.sv",
    "rtl/array_coef_table.sv",
    "rtl/array_control.sv",
    "rtl/array_even_store.sv",
    "rtl/array_fold.sv",
    "rtl/array_line_files.sv",
    "rtl/array_output_store.sv",
    "rtl/array_point4.sv",
    "rtl/array_round.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/booth_multiplier.sv",
    "rtl/booth_recoder.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/core_status.sv",
    "rtl/dequant_lane.sv",
    "rtl/dequant_scan.sv",
    "rtl/dequantizer.sv",
    "rtl/line_queue.sv",
    "rtl/list_reader.sv",
    "rtl/quant_lane.sv",
    "rtl/quantizer.sv",
    "rtl/register_transpose.sv",
    "rtl/reset_sync_cfg.sv",
    "rtl/reset_sync_core.sv",
    "rtl/scan_order.sv",
    "rtl/sequencer.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/transform_array.sv",
    "rtl/transpose_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "argon_tq_tb",
    "files": [
      "tb/tq_model_pkg.sv",
      "tb/tq_bench_pkg.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/axi_lite_master.sv",
      "tb/argon_tq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=loop",
      "+test=rates",
      "+test=roundtrip",
      "+test=sizes",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=registers",
      "+test=lists",
      "+test=malformed",
      "+test=reset_block",
      "+test=reset_cfg"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tq_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
