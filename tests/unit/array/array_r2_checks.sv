// ============================================================================
// array_r2_checks.sv   Internal checks of the release 2 array
// ============================================================================

// These checkers see signals that the array's ports do not show. They are
// bound into the release 2 modules once their signal names are fixed, and
// have not yet been compiled against any array RTL.

// ============================================================================
// Steps of the output store
// ============================================================================

module array_step_checks (
  input logic       clk,
  input logic       rst,

  // one bit per accumulator group that takes a step at this edge
  input logic [3:0] step_take,

  // last issue cycle of a pass and the number of steps that the pass fills
  input logic       last_issue,
  input logic [2:0] last_issue_steps
);

  int spacing_left;

  always @(posedge clk) begin
    if (rst) begin
      spacing_left <= 0;
    end else if (last_issue) begin
      spacing_left <= int'(last_issue_steps) - 1;
    end else if (spacing_left > 0) begin
      spacing_left <= spacing_left - 1;
    end
  end

  a_one_step: assert property (@(posedge clk) disable iff (rst) $onehot0(step_take))
    else $error("array_r2_checks: %0d steps at one edge (groups %b)", $countones(step_take), step_take);

  // L_new >= L_prev + S_prev
  a_step_spacing: assert property (@(posedge clk) disable iff (rst) !(last_issue && spacing_left > 0))
    else $error("array_r2_checks: last issue %0d cycles early for the previous pass's steps", $sampled(spacing_left));

endmodule

// ============================================================================
// Output store banks
// ============================================================================

module array_bank_checks #(
  parameter int BANKS = 8
) (
  input logic             clk,
  input logic             rst,

  // per bank, the write enables from the first and second rotator
  input logic [BANKS-1:0] write_first,
  input logic [BANKS-1:0] write_second
);

  a_one_write: assert property (@(posedge clk) disable iff (rst) (write_first & write_second) == '0)
    else $error("array_r2_checks: two writes at one edge into banks %b", write_first & write_second);

endmodule

// ============================================================================
// Fold registers
// ============================================================================

// One bit per fold register: fold2, fold3 and fold4. A register holds a
// word from its load until the shared adder set or its file takes it.
module array_fold_checks #(
  parameter int LEVELS = 3
) (
  input logic              clk,
  input logic              rst,
  input logic [LEVELS-1:0] fold_valid,
  input logic [LEVELS-1:0] fold_load,
  input logic [LEVELS-1:0] fold_take
);

  a_no_overwrite: assert property (@(posedge clk) disable iff (rst) (fold_load & fold_valid & ~fold_take) == '0)
    else $error("array_r2_checks: fold register written over an untaken word (levels %b)",
                fold_load & fold_valid & ~fold_take);

endmodule

// ============================================================================
// Line queue
// ============================================================================

module array_queue_checks #(
  parameter int ENTRIES = 8
) (
  input logic                       clk,
  input logic                       rst,
  input logic                       queue_write,
  input logic [$clog2(ENTRIES):0]   queue_count
);

  // Reservations see the registered count, so a line leaving at the same
  // edge makes no room.
  a_not_full: assert property (@(posedge clk) disable iff (rst) !(queue_write && queue_count == ENTRIES))
    else $error("array_r2_checks: line queue written while full");

  a_count_range: assert property (@(posedge clk) disable iff (rst) queue_count <= ENTRIES)
    else $error("array_r2_checks: line queue holds %0d lines", queue_count);

endmodule
