// ============================================================================
// sram_tb.f   Source list of the memory wrapper testbench
// ============================================================================

--timescale 1ns/1ps
rtl/sram_1r1w_128x64.sv
rtl/sram_sp_256x64.sv
models/fakeregfile_128x64.sv
models/fakeram_256x64.sv
tests/unit/sram/sram_tb.sv
