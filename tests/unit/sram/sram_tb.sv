// ============================================================================
// sram_tb.sv   Memory wrapper latency and masking testbench
// ============================================================================

module sram_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;

  always #0.5555ns clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic expect_word(input string what, input logic [63:0] actual, input logic [63:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("ERROR %0t: %s is %h, expected %h", $time, what, actual, expected);
    end
  endtask

  // ==========================================================================
  // Register file wrapper
  // ==========================================================================

  logic        ren   = 1'b0;
  logic [6:0]  raddr = '0;
  logic [63:0] rdata;
  logic        wen   = 1'b0;
  logic [6:0]  waddr = '0;
  logic [63:0] wdata = '0;
  logic [3:0]  wmask = '0;

  sram_1r1w_128x64 u_bank (
    .clk   (clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
  );

  logic [63:0] bank_model [128];

  // Inputs are driven on the falling edge, so edge e below is the next
  // rising edge after they change.
  task automatic bank_write(input int address, input logic [63:0] data, input logic [3:0] mask);
    @(negedge clk);
    wen   = 1'b1;
    waddr = 7'(address);
    wdata = data;
    wmask = mask;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane])
        bank_model[address][16 * lane +: 16] = data[16 * lane +: 16];
    end
    @(negedge clk);
    wen = 1'b0;
  endtask

  // read presented at edge e, data after edge e + 2 and held after it
  task automatic bank_read(input int address);
    logic [63:0] previous;
    @(negedge clk);
    previous = rdata;
    ren    = 1'b1;
    raddr  = 7'(address);
    @(negedge clk);
    ren   = 1'b0;
    raddr = 7'(address ^ 7'h55);
    expect_word("bank data after edge e", rdata, previous);
    @(negedge clk);
    expect_word("bank data after edge e + 1", rdata, previous);
    @(negedge clk);
    expect_word($sformatf("bank word %0d after edge e + 2", address), rdata, bank_model[address]);
    repeat (3) begin
      @(negedge clk);
      expect_word("bank data held without a read", rdata, bank_model[address]);
    end
  endtask

  // ==========================================================================
  // Single-port wrapper
  // ==========================================================================

  logic        ce       = 1'b0;
  logic        we       = 1'b0;
  logic [7:0]  addr     = '0;
  logic [63:0] sp_wdata = '0;
  logic [63:0] sp_rdata;

  sram_sp_256x64 u_list (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (sp_wdata),
    .rdata (sp_rdata)
  );

  logic [63:0] list_model [256];

  task automatic list_write(input int address, input logic [63:0] data);
    @(negedge clk);
    ce       = 1'b1;
    we       = 1'b1;
    addr     = 8'(address);
    sp_wdata = data;
    list_model[address] = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic list_read(input int address);
    logic [63:0] previous;
    @(negedge clk);
    previous = sp_rdata;
    ce     = 1'b1;
    addr   = 8'(address);
    @(negedge clk);
    ce = 1'b0;
    expect_word("list data after edge e", sp_rdata, previous);
    @(negedge clk);
    expect_word("list data after edge e + 1", sp_rdata, previous);
    @(negedge clk);
    expect_word($sformatf("list word %0d after edge e + 2", address), sp_rdata, list_model[address]);
    list_write((address + 1) % 256, {$urandom, $urandom});
    expect_word("list data held across a write", sp_rdata, list_model[address]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    // fill every word in full
    for (int i = 0; i < 128; i++)
      bank_write(i, {$urandom, $urandom}, 4'hF);
    for (int i = 0; i < 256; i++)
      list_write(i, {$urandom, $urandom});

    // lane masks
    for (int mask = 0; mask < 16; mask++)
      bank_write(mask * 7, {$urandom, $urandom}, 4'(mask));

    for (int n = 0; n < 64; n++) begin
      bank_read(int'($urandom_range(0, 127)));
      list_read(int'($urandom_range(0, 255)));
    end

    // back-to-back reads, one word per edge
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      ren   = 1'b1;
      raddr = 7'(i);
      ce    = 1'b1;
      we    = 1'b0;
      addr  = 8'(i);
      @(negedge clk);
      if (i >= 2) begin
        expect_word("streamed bank word", rdata, bank_model[i - 2]);
        expect_word("streamed list word", sp_rdata, list_model[i - 2]);
      end
    end
    ren = 1'b0;
    ce  = 1'b0;

    $display("sram_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

endmodule
