// ============================================================================
// quant_tb.f   Source list of the quantizer testbench
// ============================================================================

rtl/argon_tq_pkg.sv
rtl/clock_gate.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/list_reader.sv
rtl/quant_lane.sv
rtl/quantizer.sv
tests/unit/quant/quant_ref_pkg.sv
tests/unit/quant/list_memory.sv
tests/unit/quant/quant_tb.sv
