rtl/argon_tq_pkg.sv
rtl/clock_gate.sv
rtl/list_reader.sv
rtl/quant_lane.sv
rtl/quantizer.sv
tests/unit/quant/quant_ref_pkg.sv
tests/unit/quant/list_memory.sv
tests/unit/quant/quant_tb.sv
