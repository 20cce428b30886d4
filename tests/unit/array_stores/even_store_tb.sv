// ============================================================================
// even_store_tb.sv   Unit testbench of the even-part store
// ============================================================================

module even_store_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MESSAGE_LIMIT = 10;

  logic               clk;
  logic               rst;
  logic               write_rings;
  logic signed [26:0] sum_lanes [4];
  logic signed [26:0] difference_lanes [4];
  logic               select_sums;
  logic               select_differences;
  logic               select_core;
  logic signed [28:0] core_group [4];
  logic signed [28:0] even [4];

  array_even_store dut (
    .clk                (clk),
    .rst                (rst),
    .write_rings        (write_rings),
    .sum_lanes          (sum_lanes),
    .difference_lanes   (difference_lanes),
    .select_sums        (select_sums),
    .select_differences (select_differences),
    .select_core        (select_core),
    .core_group         (core_group),
    .even               (even)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  typedef logic signed [26:0] word_t [4];

  int errors = 0;
  int checks = 0;

  word_t sum_queue [$];
  word_t difference_queue [$];

  function automatic void fail(string message);
    if (errors < MESSAGE_LIMIT) $error("even_store_tb: %s", message);
    errors++;
  endfunction

  function automatic word_t random_word();
    word_t word;
    for (int l = 0; l < 4; l++) begin
      word[l] = 27'($urandom);
    end
    return word;
  endfunction

  function automatic void idle_inputs();
    write_rings = 1'b0;
    select_sums = 1'b0;
    select_differences = 1'b0;
    select_core = 1'b0;
    for (int l = 0; l < 4; l++) begin
      sum_lanes[l] = 27'($urandom);
      difference_lanes[l] = 27'($urandom);
      core_group[l] = 29'($urandom);
    end
  endfunction

  // source: 0 none, 1 sum ring, 2 difference ring, 5 core
  task automatic step(int source, bit to_rings, string label);
    word_t              sums;
    word_t              differences;
    logic signed [28:0] expected [4];

    @(negedge clk);
    idle_inputs();
    sums = random_word();
    differences = random_word();
    sum_lanes = sums;
    difference_lanes = differences;
    write_rings = to_rings;
    case (source)
      1: select_sums = 1'b1;
      2: select_differences = 1'b1;
      5: select_core = 1'b1;
      default: begin
      end
    endcase

    for (int l = 0; l < 4; l++) begin
      case (source)
        1: expected[l] = 29'(sum_queue[0][l]);
        2: expected[l] = 29'(difference_queue[0][l]);
        5: expected[l] = core_group[l];
        default: expected[l] = '0;
      endcase
    end
    #0.1;
    checks++;
    for (int l = 0; l < 4; l++) begin
      if (even[l] !== expected[l]) begin
        fail($sformatf("%s: lane %0d is %0d, expected %0d", label, l, even[l], expected[l]));
      end
    end

    if (source == 1) void'(sum_queue.pop_front());
    if (source == 2) void'(difference_queue.pop_front());
    if (to_rings) begin
      sum_queue.push_back(sums);
      difference_queue.push_back(differences);
    end
    @(posedge clk);
  endtask

  // ==========================================================================
  // Inverse DCT-II lines as the step program runs them
  // ==========================================================================

  // step 0 puts E8 into the rings, and steps 1 and 2 read its two words
  task automatic line_16();
    step(5, 1'b1, "16-point step 0");
    step(1, 1'b0, "16-point step 1");
    step(2, 1'b0, "16-point step 2");
  endtask

  task automatic line_32();
    step(5, 1'b1, "32-point A step 0");
    step(1, 1'b1, "32-point A step 1");
    step(2, 1'b1, "32-point A step 2");
    if ($urandom_range(0, 1)) step(0, 1'b0, "gap");
    step(1, 1'b0, "32-point B step 0");
    step(1, 1'b0, "32-point B step 1");
    step(2, 1'b0, "32-point B step 2");
    step(2, 1'b0, "32-point B step 3");
  endtask

  task automatic line_64();
    step(5, 1'b1, "64-point A step 0");
    step(1, 1'b1, "64-point A step 1");
    step(2, 1'b1, "64-point A step 2");
    step(1, 1'b1, "64-point B step 0");
    step(1, 1'b1, "64-point B step 1");
    step(2, 1'b1, "64-point B step 2");
    step(2, 1'b1, "64-point B step 3");
    repeat ($urandom_range(0, 3)) step(0, 1'b0, "gap");
    for (int s = 0; s < 4; s++) step(1, 1'b0, $sformatf("64-point C1 step %0d", s));
    for (int s = 0; s < 4; s++) step(2, 1'b0, $sformatf("64-point C2 step %0d", s));
  endtask

  task automatic forward_pass();
    repeat ($urandom_range(1, 4)) step(0, 1'b0, "forward step");
  endtask

  initial begin
    idle_inputs();
    rst = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int n = 0; n < 400; n++) begin
      case ($urandom_range(0, 3))
        0: line_16();
        1: line_32();
        2: line_64();
        default: forward_pass();
      endcase
      if (sum_queue.size() != 0 || difference_queue.size() != 0) begin
        fail($sformatf("line %0d left %0d and %0d ring words", n, sum_queue.size(), difference_queue.size()));
        sum_queue.delete();
        difference_queue.delete();
      end

      // a reset between lines leaves the rings at their first word
      if (n % 97 == 50) begin
        @(negedge clk);
        idle_inputs();
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
      end
    end

    // a reset in the middle of a line clears the ring pointers
    step(5, 1'b1, "cut line A step 0");
    step(1, 1'b1, "cut line A step 1");
    @(negedge clk);
    idle_inputs();
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    sum_queue.delete();
    difference_queue.delete();
    line_64();

    $display("even_store_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("even_store_tb: failed");
    end
    $finish;
  end

endmodule
