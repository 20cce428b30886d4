// ============================================================================
// array_r2_bind.sv   Internal checks bound into the release 2 array
// ============================================================================

// Step requests, the last issue of each pass and its steps
bind array_control array_step_checks u_step_checks (
  .clk              (clk),
  .rst              (rst),
  .step_take        (step_request),
  .last_issue       (launch && pass_end),
  .last_issue_steps (steps)
);

// The output banks have one write port each. A 4-point beat and a step
// write must never meet at one edge in a bank.
bind array_output_store array_bank_checks u_bank_checks (
  .clk          (clk),
  .rst          (rst),
  .write_first  ({{4{line4_write && line4_entry[0]}}, {4{line4_write && !line4_entry[0]}}}),
  .write_second (write_valid ? bank_enable : 8'd0)
);

bind array_output_store array_queue_checks u_queue_checks (
  .clk         (clk),
  .rst         (rst),
  .queue_write (reserve),
  .queue_count (queue_write - queue_read)
);

// Fold registers of levels 2 to 4: a sum from fold 1, or a pair's sum from
// the level above, and the move of the deepest full level
bind array_fold array_fold_checks u_fold_checks (
  .clk        (clk),
  .rst        (rst),
  .fold_valid (full),
  .fold_load  ({move && !raw && !last_level && level == 2'd1, move && !raw && !last_level && level == 2'd0, sum_valid}),
  .fold_take  (file_write)
);
