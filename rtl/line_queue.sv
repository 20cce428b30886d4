// ============================================================================
// line_queue.sv   Four-entry queue of 64-bit beats
// ============================================================================

module line_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        not_empty,
  output logic [63:0] head_data,
  output logic [2:0]  count
);

  logic [63:0] entry [4];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count_next;

  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry <= '{default: '0};
      head      <= 2'd0;
      tail      <= 2'd0;
      count     <= 3'd0;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        entry[tail] <= push_data;
        tail        <= tail + 2'd1;
      end
      if (pop)
        head <= head + 2'd1;
      count     <= count_next;
      not_empty <= (count_next != 3'd0);
    end
  end

  assign head_data = entry[head];

endmodule
