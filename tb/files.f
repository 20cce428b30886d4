// ============================================================================
// files.f   Testbench file list
// ============================================================================
tb/tq_model_pkg.sv
tb/tq_bench_pkg.sv
tb/stream_source.sv
tb/stream_sink.sv
tb/axi_lite_master.sv
tb/argon_tq_tb.sv
