// ============================================================================
// files.f   RTL of the transform array for its unit testbench
// ============================================================================

rtl/argon_tq_pkg.sv
rtl/array_program_pkg.sv
rtl/clock_gate.sv
models/ICGx1_ASAP7_75t_R.sv
rtl/booth_recoder.sv
rtl/booth_multiplier.sv
rtl/array_round.sv
rtl/array_coef_table.sv
rtl/array_point4.sv
rtl/array_fold.sv
rtl/array_line_files.sv
rtl/array_output_store.sv
rtl/array_even_store.sv
rtl/array_control.sv
rtl/transform_array.sv

// internal checks
tests/unit/array/array_r2_checks.sv
tests/unit/array/array_r2_bind.sv
