// ============================================================================
// dequant_tb.f   Source list of the dequantizer testbench
// ============================================================================

rtl/argon_tq_pkg.sv
rtl/clock_gate.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/list_reader.sv
rtl/dequant_lane.sv
rtl/dequant_scan.sv
rtl/dequantizer.sv
tests/unit/quant/quant_ref_pkg.sv
tests/unit/quant/list_memory.sv
tests/unit/quant/dequant_tb.sv
