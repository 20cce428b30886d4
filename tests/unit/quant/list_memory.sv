// ============================================================================
// list_memory.sv   Behavioral scaling-list memory with read latency
// ============================================================================

module list_memory
  import quant_ref_pkg::*;
(
  input  logic        clk,
  input  longint      seed,
  input  logic        ren,
  input  logic [7:0]  addr,
  output logic [63:0] rdata
);

  // request register, macro, read data register
  logic       request_valid;
  logic [7:0] request_address;
  logic       word_valid;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    request_valid <= ren;
    request_address <= addr;
    word_valid <= request_valid;
    if (request_valid)
      word <= list_word(seed, int'(request_address));
    if (word_valid)
      rdata <= word;
  end

endmodule
