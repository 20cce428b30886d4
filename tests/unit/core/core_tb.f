// ============================================================================
// core_tb.f   Source list of the core integration testbench
// ============================================================================

rtl/argon_tq_pkg.sv
tests/unit/core/core_ref_pkg.sv
tests/unit/core/core_tb.sv
-y rtl
-y models
+libext+.sv
