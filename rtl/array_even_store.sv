// ============================================================================
// array_even_store.sv   Even part of the inverse DCT-II
// ============================================================================

module array_even_store (
  input  logic               clk,
  input  logic               rst,

  // step results at full precision
  input  logic               write_rings,
  input  logic signed [26:0] sum_lanes [4],
  input  logic signed [26:0] difference_lanes [4],

  // even part of the step, one-hot, none for a forward step
  input  logic               select_sums,
  input  logic               select_differences,
  input  logic               select_core,
  input  logic signed [28:0] core_group [4],
  output logic signed [28:0] even [4]
);

  localparam int EVEN_W = 27;
  localparam int VALUE_W = 29;

  logic signed [EVEN_W-1:0] sum_ring [4][4];
  logic signed [EVEN_W-1:0] difference_ring [4][4];
  logic [1:0]               sum_head;
  logic [1:0]               sum_tail;
  logic [1:0]               difference_head;
  logic [1:0]               difference_tail;

  // ==========================================================================
  // Rings, one write source a word
  // ==========================================================================

  // E8 enters the rings like E16 and E32, ahead of the words that the
  // steps reading it write, so each ring holds at most four words.

  for (genvar w = 0; w < 4; w++) begin : g_word
    always_ff @(posedge clk) begin
      if (write_rings && sum_tail == 2'(w)) begin
        sum_ring[w] <= sum_lanes;
      end
    end

    always_ff @(posedge clk) begin
      if (write_rings && difference_tail == 2'(w)) begin
        difference_ring[w] <= difference_lanes;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_head <= '0;
      sum_tail <= '0;
      difference_head <= '0;
      difference_tail <= '0;
    end else begin
      if (write_rings) begin
        sum_tail <= sum_tail + 2'd1;
        difference_tail <= difference_tail + 2'd1;
      end
      if (select_sums) begin
        sum_head <= sum_head + 2'd1;
      end
      if (select_differences) begin
        difference_head <= difference_head + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Even-part input
  // ==========================================================================

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      even[l] = ({VALUE_W{select_sums}} & VALUE_W'(sum_ring[sum_head][l]))
              | ({VALUE_W{select_differences}} & VALUE_W'(difference_ring[difference_head][l]))
              | ({VALUE_W{select_core}} & core_group[l]);
    end
  end

endmodule
