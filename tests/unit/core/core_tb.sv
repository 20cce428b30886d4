// ============================================================================
// core_tb.sv   Directed integration testbench of the core
// ============================================================================

`timescale 1ps / 1ps

module core_tb;
  import core_ref_pkg::*;

  localparam int HALF_PERIOD = 556;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_cfg_n = 1'b1;
  logic        clk_cfg_out;

  logic        resid_in_tvalid = 1'b0;
  logic        resid_in_tready;
  logic [63:0] resid_in_tdata = '0;
  logic [21:0] resid_in_tuser = '0;
  logic        resid_in_tlast = 1'b0;
  logic        coef_out_tvalid;
  logic        coef_out_tready = 1'b1;
  logic [63:0] coef_out_tdata;
  logic [21:0] coef_out_tuser;
  logic        coef_out_tlast;
  logic        coef_in_tvalid = 1'b0;
  logic        coef_in_tready;
  logic [63:0] coef_in_tdata = '0;
  logic [22:0] coef_in_tuser = '0;
  logic        coef_in_tlast = 1'b0;
  logic        recon_out_tvalid;
  logic        recon_out_tready = 1'b1;
  logic [63:0] recon_out_tdata;
  logic [22:0] recon_out_tuser;
  logic        recon_out_tlast;

  logic        cfg_awvalid = 1'b0;
  logic        cfg_awready;
  logic [15:0] cfg_awaddr = '0;
  logic        cfg_wvalid = 1'b0;
  logic        cfg_wready;
  logic [31:0] cfg_wdata = '0;
  logic [3:0]  cfg_wstrb = 4'hF;
  logic        cfg_bvalid;
  logic        cfg_bready = 1'b0;
  logic [1:0]  cfg_bresp;
  logic        cfg_arvalid = 1'b0;
  logic        cfg_arready;
  logic [15:0] cfg_araddr = '0;
  logic        cfg_rvalid;
  logic        cfg_rready = 1'b0;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic [7:0]  scan_out;

  always #HALF_PERIOD clk = ~clk;

  argon_tq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_cfg_n        (rst_cfg_n),
    .clk_cfg_out      (clk_cfg_out),
    .resid_in_tvalid  (resid_in_tvalid),
    .resid_in_tready  (resid_in_tready),
    .resid_in_tdata   (resid_in_tdata),
    .resid_in_tuser   (resid_in_tuser),
    .resid_in_tlast   (resid_in_tlast),
    .coef_out_tvalid  (coef_out_tvalid),
    .coef_out_tready  (coef_out_tready),
    .coef_out_tdata   (coef_out_tdata),
    .coef_out_tuser   (coef_out_tuser),
    .coef_out_tlast   (coef_out_tlast),
    .coef_in_tvalid   (coef_in_tvalid),
    .coef_in_tready   (coef_in_tready),
    .coef_in_tdata    (coef_in_tdata),
    .coef_in_tuser    (coef_in_tuser),
    .coef_in_tlast    (coef_in_tlast),
    .recon_out_tvalid (recon_out_tvalid),
    .recon_out_tready (recon_out_tready),
    .recon_out_tdata  (recon_out_tdata),
    .recon_out_tuser  (recon_out_tuser),
    .recon_out_tlast  (recon_out_tlast),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_awprot       (3'd0),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_bresp        (cfg_bresp),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_araddr       (cfg_araddr),
    .cfg_arprot       (3'd0),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Cycle count, expectations and counts
  // ==========================================================================

  longint cycle = 0;
  int     errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  typedef struct {
    logic [22:0] user;
    int          values [4096];
    int          beats;
  } expect_t;

  expect_t coef_expect [$];
  expect_t recon_expect [$];
  byte unsigned qlist [256][8];
  byte unsigned dqlist [256][8];
  longint transfer_cycle;
  bit     abort_sending = 1'b0;
  longint first_coef_cycle;
  longint last_resid_cycle;
  longint last_recon_cycle;
  longint recon_done_cycles [$];

  // ==========================================================================
  // Register access
  // ==========================================================================

  // register outputs are sampled on the falling edge, half a cycle before the edge that takes them
  task automatic cfg_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit address_open = 1'b1;
    bit data_open = 1'b1;
    bit address_taken;
    bit data_taken;
    @(posedge clk_cfg_out);
    #100;
    cfg_awvalid = 1'b1;
    cfg_awaddr  = addr;
    cfg_wvalid  = 1'b1;
    cfg_wdata   = data;
    cfg_wstrb   = 4'hF;
    cfg_bready  = 1'b1;
    while (address_open || data_open) begin
      @(negedge clk_cfg_out);
      address_taken = address_open && cfg_awready;
      data_taken    = data_open && cfg_wready;
      @(posedge clk_cfg_out);
      #100;
      if (address_taken) begin
        cfg_awvalid  = 1'b0;
        address_open = 1'b0;
      end
      if (data_taken) begin
        cfg_wvalid = 1'b0;
        data_open  = 1'b0;
      end
    end
    forever begin
      @(negedge clk_cfg_out);
      if (cfg_bvalid)
        break;
    end
    resp = cfg_bresp;
    @(posedge clk_cfg_out);
    #100 cfg_bready = 1'b0;
  endtask

  task automatic cfg_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge clk_cfg_out);
    #100;
    cfg_arvalid = 1'b1;
    cfg_araddr  = addr;
    cfg_rready  = 1'b1;
    forever begin
      @(negedge clk_cfg_out);
      if (cfg_arready)
        break;
    end
    @(posedge clk_cfg_out);
    #100 cfg_arvalid = 1'b0;
    forever begin
      @(negedge clk_cfg_out);
      if (cfg_rvalid)
        break;
    end
    data = cfg_rdata;
    resp = cfg_rresp;
    @(posedge clk_cfg_out);
    #100 cfg_rready = 1'b0;
  endtask

  task automatic set_mode(input bit encode);
    logic [1:0] resp;
    cfg_write(16'h0004, {31'd0, encode}, resp);
  endtask

  // while lists are written to an idle engine in decode mode, coef_in may hold off for 8 cycles at most
  bit watch_holdoff = 1'b0;
  int holdoff = 0;
  int holdoff_worst = 0;

  always @(negedge clk) begin
    if (watch_holdoff) begin
      holdoff = coef_in_tready ? 0 : holdoff + 1;
      if (holdoff > holdoff_worst)
        holdoff_worst = holdoff;
    end
  end

  task automatic write_lists();
    logic [1:0] resp;
    for (int a = 0; a < 256; a++) begin
      logic [63:0] qword;
      logic [63:0] dqword;
      for (int b = 0; b < 8; b++) begin
        qlist[a][b]  = 8'($urandom_range(1, 255));
        dqlist[a][b] = 8'($urandom_range(1, 255));
        qword[8*b +: 8]  = qlist[a][b];
        dqword[8*b +: 8] = dqlist[a][b];
      end
      cfg_write(16'h1000 + 16'(8 * a), qword[31:0], resp);
      cfg_write(16'h1004 + 16'(8 * a), qword[63:32], resp);
      cfg_write(16'h2000 + 16'(8 * a), dqword[31:0], resp);
      cfg_write(16'h2004 + 16'(8 * a), dqword[63:32], resp);
    end
  endtask

  // ==========================================================================
  // Stream sources
  // ==========================================================================

  function automatic logic [22:0] user_of(input unit_desc_t d);
    return {1'(d.dq), 1'(d.slen), 7'(d.qp), 1'(d.inter), 2'(d.comp), 2'(d.trv), 2'(d.trh),
            3'(d.log2h), 3'(d.log2w), 1'b1};
  endfunction

  function automatic unit_desc_t random_desc(input int log2w, input int log2h, input int trh, input int trv,
                                             input bit slen, input bit dq);
    unit_desc_t d;
    d.log2w = log2w;
    d.log2h = log2h;
    d.trh   = trh;
    d.trv   = trv;
    d.comp  = $urandom_range(0, 2);
    d.inter = $urandom_range(0, 1);
    d.qp    = $urandom_range(4, 50);
    d.slen  = slen;
    d.dq    = dq;
    return d;
  endfunction

  // ready outputs come from registers, so they are sampled half a cycle before the edge
  task automatic wait_ready(input bit resid);
    forever begin
      @(negedge clk);
      if ((resid ? resid_in_tready : coef_in_tready) || abort_sending)
        break;
    end
    transfer_cycle = cycle + 1;
    @(posedge clk);
  endtask

  task automatic send_encode(input unit_desc_t d, input int gap_percent);
    send_encode_framed(d, user_of(d), (1 << (d.log2w + d.log2h)) / 4, (1 << (d.log2w + d.log2h)) / 4 - 1, gap_percent);
  endtask

  // d is the descriptor after replacement; beats past the sent ones are zero
  task automatic send_encode_framed(input unit_desc_t d, input logic [22:0] user, input int beats,
                                    input int last_beat, input int gap_percent);
    int w = 1 << d.log2w;
    int h = 1 << d.log2h;
    int resid [64][64];
    int levels [1024];
    int recon [64][64];
    expect_t coef;
    expect_t recon_unit;
    int amplitude = $urandom_range(0, 1) ? 511 : 40;
    for (int y = 0; y < 64; y++)
      for (int x = 0; x < 64; x++)
        resid[y][x] = (x < w && y < h && y * w + x < 4 * beats) ? $signed($urandom_range(0, 2 * amplitude)) - amplitude : 0;
    encode_unit(qlist, dqlist, d, resid, levels, recon);
    coef.user = user_of(d) & 23'h3FFFFF;
    coef.beats = kept(d.log2w, d.trh) * kept(d.log2h, d.trv) / 4;
    for (int i = 0; i < 4 * coef.beats; i++)
      coef.values[i] = levels[i];
    recon_unit.user = user_of(d) & 23'h3FFFFF;
    recon_unit.beats = w * h / 4;
    for (int i = 0; i < w * h; i++)
      recon_unit.values[i] = recon[i / w][i % w];
    coef_expect.push_back(coef);
    recon_expect.push_back(recon_unit);
    for (int b = 0; b < beats && !abort_sending; b++) begin
      while ($urandom_range(0, 99) < gap_percent)
        @(posedge clk);
      #100;
      resid_in_tvalid = 1'b1;
      for (int l = 0; l < 4; l++)
        resid_in_tdata[16*l +: 16] = (b < w * h / 4) ? 16'(resid[b / (w / 4)][4 * (b % (w / 4)) + l]) : 16'($urandom);
      resid_in_tuser = user[21:0];
      resid_in_tuser[0] = (b == 0);
      resid_in_tlast = (b == last_beat);
      wait_ready(1'b1);
      last_resid_cycle = transfer_cycle;
      #100 resid_in_tvalid = 1'b0;
    end
  endtask

  task automatic send_strays(input int count);
    for (int b = 0; b < count; b++) begin
      #100;
      resid_in_tvalid = 1'b1;
      resid_in_tdata  = {$urandom, $urandom};
      resid_in_tuser  = 22'($urandom) & ~22'd1;
      resid_in_tlast  = 1'($urandom);
      wait_ready(1'b1);
      #100 resid_in_tvalid = 1'b0;
    end
  endtask

  task automatic send_decode(input unit_desc_t d, input int gap_percent, input int level_range);
    int w = 1 << d.log2w;
    int h = 1 << d.log2h;
    int count = kept(d.log2w, d.trh) * kept(d.log2h, d.trv);
    int levels [1024];
    int recon [64][64];
    expect_t recon_unit;
    for (int i = 0; i < count; i++)
      levels[i] = ($urandom_range(0, 2) == 0) ? $signed($urandom_range(0, 2 * level_range)) - level_range : 0;
    decode_unit(dqlist, d, levels, recon);
    recon_unit.user = user_of(d);
    recon_unit.beats = w * h / 4;
    for (int i = 0; i < w * h; i++)
      recon_unit.values[i] = recon[i / w][i % w];
    recon_expect.push_back(recon_unit);
    for (int b = 0; b < count / 4; b++) begin
      while ($urandom_range(0, 99) < gap_percent)
        @(posedge clk);
      #100;
      coef_in_tvalid = 1'b1;
      for (int l = 0; l < 4; l++)
        coef_in_tdata[16*l +: 16] = 16'(levels[4 * b + l]);
      coef_in_tuser = user_of(d);
      coef_in_tuser[0] = (b == 0);
      coef_in_tlast = (b == count / 4 - 1);
      wait_ready(1'b0);
      if (b == 0)
        first_coef_cycle = transfer_cycle;
      #100 coef_in_tvalid = 1'b0;
    end
  endtask

  // ==========================================================================
  // Output checkers
  // ==========================================================================

  expect_t coef_now;
  expect_t recon_now;
  int      coef_beat = 0;
  int      recon_beat = 0;

  always @(negedge clk) begin
    if (coef_out_tvalid && coef_out_tready) begin
      if (coef_beat == 0) begin
        if (coef_expect.size() == 0) begin
          $error("coef_out: unexpected unit");
          errors++;
        end else begin
          coef_now = coef_expect.pop_front();
        end
      end
      if (coef_out_tuser !== {coef_now.user[21:1], coef_beat == 0} || coef_out_tlast !== (coef_beat == coef_now.beats - 1)) begin
        $error("coef_out: beat %0d framing tuser %h tlast %b", coef_beat, coef_out_tuser, coef_out_tlast);
        errors++;
      end
      for (int l = 0; l < 4; l++) begin
        if ($signed(coef_out_tdata[16*l +: 16]) !== coef_now.values[4 * coef_beat + l]) begin
          if (errors < 20 || coef_beat == 0)
            $error("coef_out: unit %h beat %0d lane %0d is %0d, expected %0d", coef_now.user, coef_beat, l,
                   $signed(coef_out_tdata[16*l +: 16]), coef_now.values[4 * coef_beat + l]);
          errors++;
        end
      end
      coef_beat = (coef_beat == coef_now.beats - 1) ? 0 : coef_beat + 1;
    end
  end

  always @(negedge clk) begin
    if (recon_out_tvalid && recon_out_tready) begin
      if (recon_beat == 0) begin
        if (recon_expect.size() == 0) begin
          $error("recon_out: unexpected unit");
          errors++;
        end else begin
          recon_now = recon_expect.pop_front();
        end
      end
      if (recon_out_tuser !== {recon_now.user[22:1], recon_beat == 0} || recon_out_tlast !== (recon_beat == recon_now.beats - 1)) begin
        $error("recon_out: beat %0d framing tuser %h tlast %b", recon_beat, recon_out_tuser, recon_out_tlast);
        errors++;
      end
      for (int l = 0; l < 4; l++) begin
        if ($signed(recon_out_tdata[16*l +: 16]) !== recon_now.values[4 * recon_beat + l]) begin
          if (errors < 20 || recon_beat == 0)
            $error("recon_out: unit %h beat %0d lane %0d is %0d, expected %0d", recon_now.user, recon_beat, l,
                   $signed(recon_out_tdata[16*l +: 16]), recon_now.values[4 * recon_beat + l]);
          errors++;
        end
      end
      if (recon_beat == recon_now.beats - 1) begin
        last_recon_cycle = cycle + 1;
        recon_done_cycles.push_back(cycle + 1);
        recon_beat = 0;
      end else begin
        recon_beat = recon_beat + 1;
      end
    end
  end

  task automatic drain(input int limit);
    int waited = 0;
    while ((coef_expect.size() != 0 || recon_expect.size() != 0 || coef_beat != 0 || recon_beat != 0)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $error("outputs still missing after %0d cycles", limit);
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_loop();
    int worst = 0;
    set_mode(1'b1);
    for (int t = 0; t < 3; t++) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        int loop;
        send_encode(random_desc(2, 2, t, t, repeat_index == 2, 1'b0), 0);
        drain(2000);
        loop = int'(last_recon_cycle - last_resid_cycle);
        if (loop > worst)
          worst = loop;
        if (loop > 34) begin
          $error("4x4 loop of transform %0d took %0d cycles", t, loop);
          errors++;
        end
      end
    end
    $display("FIGURE recon_loop_cycles %0d", worst);
  endtask

  task automatic test_encode_shapes();
    int shapes [10][4] = '{'{3, 3, 0, 0}, '{4, 2, 1, 2}, '{2, 5, 0, 0}, '{5, 5, 0, 0}, '{6, 6, 0, 0},
                           '{5, 6, 0, 0}, '{6, 4, 0, 1}, '{4, 4, 2, 1}, '{3, 5, 1, 2}, '{2, 2, 1, 2}};
    set_mode(1'b1);
    for (int s = 0; s < 10; s++)
      send_encode(random_desc(shapes[s][0], shapes[s][1], shapes[s][2], shapes[s][3], s % 3 == 1, 1'b0), 10);
    drain(200000);
  endtask

  task automatic test_decode_shapes();
    int shapes [10][4] = '{'{3, 3, 0, 0}, '{6, 6, 0, 0}, '{4, 2, 1, 2}, '{2, 5, 0, 0}, '{5, 6, 0, 0},
                           '{5, 5, 1, 2}, '{6, 4, 0, 1}, '{2, 2, 1, 1}, '{4, 4, 2, 1}, '{6, 5, 0, 0}};
    set_mode(1'b0);
    for (int s = 0; s < 10; s++)
      send_decode(random_desc(shapes[s][0], shapes[s][1], shapes[s][2], shapes[s][3], s % 3 == 2, s % 2), 10, 40);
    drain(200000);
  endtask

  task automatic test_decode_rate();
    int units = 8;
    longint period;
    set_mode(1'b0);
    recon_done_cycles.delete();
    for (int u = 0; u < units; u++)
      send_decode(random_desc(5, 5, 0, 0, 1'b0, 1'b1), 0, 3);
    drain(100000);
    period = (recon_done_cycles[units - 1] - recon_done_cycles[2]) / (units - 3);
    $display("FIGURE dct32_unit_cycles %0d", period);
    $display("FIGURE decode_samples_per_cycle %0.3f", 1024.0 / period);
    if (period > 700) begin
      $error("32x32 decode units took %0d cycles each", period);
      errors++;
    end
    set_mode(1'b1);
    recon_done_cycles.delete();
    for (int u = 0; u < units; u++)
      send_encode(random_desc(5, 5, 0, 0, 1'b0, 1'b0), 0);
    drain(100000);
    period = (recon_done_cycles[units - 1] - recon_done_cycles[2]) / (units - 3);
    $display("FIGURE dct32_encode_unit_cycles %0d", period);
    if (period > 1500) begin
      $error("32x32 encode units took %0d cycles each", period);
      errors++;
    end
  endtask

  // short, long, stray and replaced units, then the flags are cleared
  task automatic test_framing();
    unit_desc_t d;
    logic [22:0] user;
    logic [31:0] data;
    logic [1:0]  resp;
    set_mode(1'b1);
    send_strays(3);
    d = random_desc(3, 4, 1, 0, 1'b0, 1'b0);
    send_encode_framed(d, user_of(d), 9, 8, 0);
    d = random_desc(4, 3, 0, 2, 1'b0, 1'b0);
    send_encode_framed(d, user_of(d), 32 + 2, -1, 0);
    d = random_desc(6, 2, 0, 1, 1'b0, 1'b0);
    user = user_of(d);
    user[3:1] = 3'd7;
    user[8:7] = 2'd3;
    user[20:14] = 7'd90;
    d.qp = 75;
    send_encode_framed(d, user, 64, 63, 0);
    d = random_desc(4, 4, 0, 0, 1'b0, 1'b0);
    send_encode(d, 0);
    drain(20000);
    cfg_read(16'h000C, data, resp);
    if (data[4:0] != 5'b01111) begin
      $error("ERROR register %h after framing faults", data);
      errors++;
    end
    cfg_write(16'h000C, 32'h0000_001F, resp);
    cfg_read(16'h000C, data, resp);
    if (data[4:0] != 5'd0) begin
      $error("ERROR register %h after clearing", data);
      errors++;
    end
  endtask

  // outputs stall at random while units of mixed shapes overlap
  bit stalling = 1'b0;

  always @(posedge clk) begin
    if (stalling) begin
      #200;
      coef_out_tready  = ($urandom_range(0, 3) != 0);
      recon_out_tready = ($urandom_range(0, 2) != 0);
    end
  end

  task automatic test_backpressure();
    int shapes [6][2] = '{'{5, 5}, '{2, 2}, '{3, 6}, '{2, 2}, '{6, 6}, '{4, 3}};
    set_mode(1'b1);
    stalling = 1'b1;
    for (int s = 0; s < 6; s++)
      send_encode(random_desc(shapes[s][0], shapes[s][1], 0, 0, 1'b1, 1'b0), 0);
    drain(200000);
    stalling = 1'b0;
    @(posedge clk);
    #300;
    coef_out_tready  = 1'b1;
    recon_out_tready = 1'b1;
  endtask

  // encode units sent beside the foreground, for the busy and reset runs
  unit_desc_t background [$];
  bit         background_busy = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (background.size() != 0) begin
        background_busy = 1'b1;
        send_encode(background.pop_front(), 0);
        background_busy = 1'b0;
      end
    end
  end

  // list access refused while busy, and a mode change waits for the units in flight
  task automatic test_busy();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      encode_done;
    longint      decode_start;
    set_mode(1'b1);
    background.push_back(random_desc(6, 6, 0, 0, 1'b0, 1'b0));
    repeat (200) @(posedge clk);
    cfg_read(16'h0008, data, resp);
    if (data[0] !== 1'b1) begin
      $error("STATUS.BUSY is 0 with a unit in flight");
      errors++;
    end
    cfg_write(16'h1004, 32'h1234_5678, resp);
    if (resp != 2'b10) begin
      $error("list write while busy answered %b", resp);
      errors++;
    end
    set_mode(1'b0);
    send_decode(random_desc(3, 3, 0, 0, 1'b0, 1'b0), 0, 10);
    decode_start = first_coef_cycle;
    while (background_busy)
      @(posedge clk);
    encode_done = last_recon_cycle;
    drain(100000);
    if (decode_start <= encode_done) begin
      $error("decode unit started at %0d before the encode unit ended at %0d", decode_start, encode_done);
      errors++;
    end
    cfg_read(16'h000C, data, resp);
    if (data[4:0] != 5'b10000) begin
      $error("ERROR register %h after a refused list write", data);
      errors++;
    end
    cfg_write(16'h000C, 32'h0000_0010, resp);
  endtask

  // a block reset in mid-unit abandons every unit; the next units start clean
  task automatic test_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    set_mode(1'b1);
    background.push_back(random_desc(5, 5, 0, 0, 1'b0, 1'b0));
    background.push_back(random_desc(6, 6, 0, 0, 1'b0, 1'b0));
    repeat (600) @(posedge clk);
    abort_sending = 1'b1;
    while (background_busy)
      @(posedge clk);
    background.delete();
    abort_sending = 1'b0;
    @(negedge clk);
    resid_in_tvalid = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    // from the third edge of the reset, which raises the core flag, until beats may pass again
    for (int c = 0; c < 8; c++) begin
      @(negedge clk);
      if (c == 1)
        rst_n = 1'b1;
      if (resid_in_tready || coef_in_tready || coef_out_tvalid || recon_out_tvalid) begin
        $error("a stream handshake output is 1 in reset");
        errors++;
      end
    end
    coef_expect.delete();
    recon_expect.delete();
    coef_beat  = 0;
    recon_beat = 0;
    repeat (12) @(posedge clk);
    cfg_read(16'h0010, data, resp);
    if (data != 32'd0) begin
      $error("UNITS_IN is %0d after a block reset", data);
      errors++;
    end
    send_decode(random_desc(5, 6, 0, 0, 1'b1, 1'b1), 0, 20);
    drain(20000);
    set_mode(1'b1);
    send_encode(random_desc(5, 4, 1, 2, 1'b1, 1'b0), 0);
    drain(20000);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    repeat (6) @(posedge clk);
    #100 rst_n = 1'b1;
    repeat (12) @(posedge clk);
    repeat (8) @(posedge clk);
    watch_holdoff = 1'b1;
    write_lists();
    watch_holdoff = 1'b0;
    $display("FIGURE list_holdoff_cycles %0d", holdoff_worst);
    if (holdoff_worst > 8) begin
      $error("coef_in held off for %0d cycles by a list access", holdoff_worst);
      errors++;
    end
    test_loop();
    test_encode_shapes();
    test_decode_shapes();
    test_decode_rate();
    test_framing();
    test_backpressure();
    test_busy();
    test_reset();
    cfg_read(16'h000C, data, resp);
    if (data[4:0] != 5'd0) begin
      $error("ERROR register %h after clean traffic", data);
      errors++;
    end
    cfg_read(16'h0014, data, resp);
    if (data != 32'd2) begin
      $error("UNITS_OUT is %0d after two units since the reset", data);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(64'd4000000000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
