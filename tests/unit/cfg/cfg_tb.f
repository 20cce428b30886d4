// ============================================================================
// cfg_tb.f   Source list of the configuration testbench
// ============================================================================

--timescale 1ns/1ps
rtl/clock_gate.sv
rtl/clock_divider.sv
rtl/reset_sync_core.sv
rtl/reset_sync_cfg.sv
rtl/axi_lite_slave.sv
rtl/cfg_regs.sv
tests/unit/cfg/cfg_tb.sv
models/ICGx1_ASAP7_75t_R.sv
