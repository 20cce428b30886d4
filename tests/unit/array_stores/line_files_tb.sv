// ============================================================================
// line_files_tb.sv   Unit testbench of the line store files
// ============================================================================

module line_files_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import argon_tq_pkg::*;

  localparam int MESSAGE_LIMIT = 10;
  localparam int WAIT_LIMIT    = 2000;

  localparam logic [1:0] FILE_TOP   = 2'd0;
  localparam logic [1:0] FILE_FOLD2 = 2'd1;
  localparam logic [1:0] FILE_FOLD3 = 2'd2;
  localparam logic [1:0] FILE_FOLD4 = 2'd3;

  localparam logic [1:0] MODE_16 = 2'd0;
  localparam logic [1:0] MODE_8  = 2'd1;
  localparam logic [1:0] MODE_4  = 2'd2;

  logic               clk;
  logic               rst;
  logic               in_valid;
  logic               in_ready;
  logic [63:0]        in_data;
  logic               in_last;
  line_cmd_t          in_cmd;
  logic               loaded;
  line_cmd_t          loaded_cmd;
  logic               folded;
  logic               read_valid;
  logic [1:0]         read_file;
  logic [2:0]         read_slot;
  logic [1:0]         read_mode;
  logic [1:0]         read_cycle;
  logic               read_free;
  logic [3:0]         read_mask;
  logic signed [19:0] operand [4];
  logic               core_read;
  logic [3:0]         core_mask;
  logic signed [19:0] core [4];
  logic               line4_take;
  logic signed [19:0] line4 [4];

  array_line_files dut (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .in_cmd     (in_cmd),
    .hold       (1'b0),
    .loaded     (loaded),
    .loaded_cmd (loaded_cmd),
    .folded     (folded),
    .read_valid (read_valid),
    .read_file  (read_file),
    .read_slot  (read_slot),
    .read_mode  (read_mode),
    .read_cycle (read_cycle),
    .read_free  (read_free),
    .read_mask  (read_mask),
    .operand    (operand),
    .core_read  (core_read),
    .core_mask  (core_mask),
    .core       (core),
    .line4_take (line4_take),
    .line4      (line4)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  typedef int word_t [4];

  // one file word as the reader expects it, with the lanes that the line wrote
  typedef struct {
    word_t    value;
    bit [3:0] written;
  } entry_t;

  typedef struct {
    line_cmd_t cmd;
    int        x [64];
    entry_t    files [5][$];
    entry_t    core_word;
    bit        has_core;
  } line_t;

  int    errors = 0;
  int    checks = 0;
  int    lines_read = 0;
  int    lines_total = 0;
  int    loaded_count = 0;
  int    folded_count = 0;
  int    forward_read = 0;
  int    valid_percent = 100;
  int    read_percent = 100;
  line_t sent [$];
  line_t pending [$];

  function automatic void fail(string message);
    if (errors < MESSAGE_LIMIT) $error("line_files_tb: %s", message);
    errors++;
  endfunction

  function automatic string describe(line_cmd_t cmd);
    string kind;
    if (cmd.log2n == 3'd2) kind = "4-point";
    else if (cmd.ttype != TR_DCT2) kind = cmd.inverse ? "inverse DST/DCT-VIII" : "forward DST/DCT-VIII";
    else kind = cmd.inverse ? "inverse DCT-II" : "forward DCT-II";
    return $sformatf("%s %0d-point line (n_in %0d, tag %h)", kind, 1 << cmd.log2n, cmd.n_in, cmd.tag);
  endfunction

  // ==========================================================================
  // Model of the files
  // ==========================================================================

  function automatic entry_t full_entry(word_t value);
    entry_t entry;
    entry.value = value;
    entry.written = 4'b1111;
    return entry;
  endfunction

  // Fold rule: the first half of the words reaching a level are kept, each
  // later word pairs lane i of the last unpaired kept word with its own
  // lane 3 - i, the differences replace the kept word and are read from the
  // inside out, and the sums go down a level.
  function automatic void fold(ref line_t line, input word_t words [$], input int level);
    int    half;
    word_t sums [$];

    half = words.size() / 2;
    for (int j = 0; j < half; j++) begin
      word_t kept;
      word_t later;
      word_t difference;
      word_t sum;
      kept = words[half - 1 - j];
      later = words[half + j];
      for (int i = 0; i < 4; i++) begin
        difference[i] = kept[i] - later[3 - i];
        sum[i] = kept[i] + later[3 - i];
      end
      line.files[level].push_back(full_entry(difference));
      sums.push_back(sum);
    end
    if (sums.size() == 1) begin
      // the core word of 16 and 64 points is written back in natural order
      if (level % 2 == 1) begin
        word_t natural;
        for (int i = 0; i < 4; i++) natural[i] = sums[0][3 - i];
        line.core_word = full_entry(natural);
      end else begin
        line.core_word = full_entry(sums[0]);
      end
      line.has_core = 1'b1;
    end else begin
      fold(line, sums, level + 1);
    end
  endfunction

  function automatic void add_lane(ref entry_t words [$], input int lane_index, input int value);
    int word;
    word = lane_index / 4;
    while (words.size() <= word) begin
      entry_t empty;
      empty.written = '0;
      foreach (empty.value[i]) empty.value[i] = 0;
      words.push_back(empty);
    end
    words[word].value[lane_index % 4] = value;
    words[word].written[lane_index % 4] = 1'b1;
  endfunction

  function automatic void model(ref line_t line);
    int n;
    int beats;

    n = 1 << line.cmd.log2n;
    beats = line.cmd.n_in / 4;
    line.has_core = 1'b0;
    line.core_word.written = '0;
    foreach (line.core_word.value[i]) line.core_word.value[i] = 0;
    for (int f = 0; f < 5; f++) line.files[f].delete();

    if (n == 4) begin
      for (int i = 0; i < 4; i++) line.core_word.value[i] = line.x[i];
      line.core_word.written = 4'b1111;
    end else if (line.cmd.ttype == TR_DCT2 && !line.cmd.inverse) begin
      word_t words [$];
      for (int b = 0; b < n / 4; b++) begin
        word_t word;
        for (int i = 0; i < 4; i++) word[i] = line.x[4 * b + i];
        words.push_back(word);
      end
      fold(line, words, 0);
    end else if (line.cmd.ttype == TR_DCT2) begin
      int counts [5] = '{0, 0, 0, 0, 0};
      line.has_core = 1'b1;
      for (int k = 0; k < line.cmd.n_in; k++) begin
        int level;
        level = 0;
        while (level < 4 && ((k >> level) & 1) == 0) level++;
        if (k % (n / 4) == 0) begin
          line.core_word.value[k / (n / 4)] = line.x[k];
          line.core_word.written[k / (n / 4)] = 1'b1;
        end else begin
          add_lane(line.files[level], counts[level], line.x[k]);
          counts[level]++;
        end
      end
    end else begin
      for (int b = 0; b < beats; b++) begin
        word_t word;
        for (int i = 0; i < 4; i++) word[i] = line.x[4 * b + i];
        line.files[0].push_back(full_entry(word));
      end
    end
  endfunction

  // ==========================================================================
  // Writer
  // ==========================================================================

  function automatic int random_sample();
    case ($urandom_range(0, 7))
      0: return 32767;
      1: return -32768;
      default: return $signed(16'($urandom));
    endcase
  endfunction

  function automatic line_t random_line(int log2n, int ttype, bit inverse, int n_in);
    line_t line;
    line.cmd = '0;
    line.cmd.log2n = 3'(log2n);
    line.cmd.ttype = 2'(ttype);
    line.cmd.inverse = inverse;
    line.cmd.n_in = 7'(n_in);
    line.cmd.n_out = 7'(1 << log2n);
    line.cmd.shift = 4'($urandom_range(1, 15));
    line.cmd.tag = 16'($urandom);
    foreach (line.x[k]) line.x[k] = (k < n_in) ? random_sample() : 0;
    model(line);
    return line;
  endfunction

  function automatic line_t any_line();
    int log2n;
    int ttype;
    bit inverse;
    int n;

    log2n = $urandom_range(2, 6);
    ttype = (log2n == 6) ? 0 : ($urandom_range(0, 2) == 0 ? $urandom_range(1, 2) : 0);
    inverse = $urandom_range(0, 1);
    n = 1 << log2n;
    return random_line(log2n, ttype, inverse, 4 * $urandom_range(1, n / 4));
  endfunction

  task automatic send(line_t line);
    int beats;

    sent.push_back(line);
    pending.push_back(line);
    beats = line.cmd.n_in / 4;
    for (int b = 0; b < beats; b++) begin
      int waited = 0;
      @(negedge clk);
      while ($urandom_range(1, 100) > valid_percent) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_cmd = line.cmd;
      in_last = (b == beats - 1);
      for (int i = 0; i < 4; i++) in_data[16*i +: 16] = 16'(line.x[4 * b + i]);
      @(posedge clk);
      while (!in_ready) begin
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("%s: beat %0d not taken after %0d cycles", describe(line.cmd), b, waited));
          break;
        end
        @(posedge clk);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data = 64'($urandom) << 32 | 64'($urandom);
  endtask

  // ==========================================================================
  // Reader, in line order
  // ==========================================================================

  // every file's end and take pointer, as the allocation rule moves them
  int file_high [4] = '{0, 0, 0, 0};
  int file_take [4] = '{0, 0, 0, 0};

  function automatic void idle_reads();
    read_valid = 1'b0;
    read_file = 2'($urandom);
    read_slot = 3'($urandom);
    read_mode = 2'($urandom);
    read_cycle = 2'($urandom);
    read_free = 1'b0;
    read_mask = 4'($urandom);
    core_read = 1'b0;
    core_mask = 4'($urandom);
    line4_take = 1'b0;
  endfunction

  task automatic reader_wait();
    @(posedge clk);
    #0.1;
    idle_reads();
    while ($urandom_range(1, 100) > read_percent) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  // lane of group g in each mode, as the operand select gives it
  function automatic int mode_lane(logic [1:0] mode, logic [1:0] cycle, int g);
    if (mode == MODE_16) return cycle;
    if (mode == MODE_8) return 2 * cycle[0] + g / 2;
    return g;
  endfunction

  // a few reads that keep the word, in random modes and masks, then the read that frees it
  task automatic read_word(line_t line, int file, int slot, entry_t entry, string label);
    repeat ($urandom_range(0, 2)) begin
      read_valid = 1'b1;
      read_file = 2'(file);
      read_slot = 3'(slot);
      read_mode = 2'($urandom_range(0, 3));
      read_cycle = 2'($urandom);
      read_free = 1'b0;
      read_mask = 4'($urandom) | ~entry.written;
      #0.1;
      checks++;
      for (int g = 0; g < 4; g++) begin
        int lane;
        int expected;
        lane = mode_lane(read_mode, read_cycle, g);
        if (!read_mask[g] && !entry.written[lane]) continue;
        expected = read_mask[g] ? 0 : entry.value[lane];
        if (operand[g] !== 20'(expected)) begin
          fail($sformatf("%s: %s, mode %0d cycle %0d group %0d is %0d, expected %0d", describe(line.cmd), label,
                         read_mode, read_cycle, g, operand[g], expected));
        end
      end
      reader_wait();
    end
    read_valid = 1'b1;
    read_file = 2'(file);
    read_slot = 3'(slot);
    read_mode = MODE_4;
    read_cycle = 2'($urandom);
    read_free = 1'b1;
    read_mask = ~entry.written;
    #0.1;
    checks++;
    for (int g = 0; g < 4; g++) begin
      int expected;
      expected = entry.written[g] ? entry.value[g] : 0;
      if (operand[g] !== 20'(expected)) begin
        fail($sformatf("%s: %s lane %0d is %0d, expected %0d", describe(line.cmd), label, g, operand[g], expected));
      end
    end
    reader_wait();
  endtask

  localparam int FILE_SLOTS [4] = '{8, 4, 2, 1};

  // a line takes its words one after another at the pointer, a forward line
  // reads them back from the inside out and then flips the end, with the
  // pointer just past its first word in the new direction
  task automatic read_file_words(line_t line, int f, bit forward);
    int words;
    words = line.files[f].size();
    for (int c = 0; c < words; c++) begin
      int taken;
      int slot;
      taken = forward ? words - 1 - c : c;
      slot = file_high[f] ? file_take[f] - taken : file_take[f] + taken;
      slot = (slot + FILE_SLOTS[f]) % FILE_SLOTS[f];
      read_word(line, f, slot, line.files[f][c], $sformatf("fold %0d word %0d (slot %0d)", f + 1, c, slot));
    end
    if (forward && words > 0) begin
      file_take[f] = file_high[f] ? file_take[f] + 1 : file_take[f] - 1;
      file_take[f] = (file_take[f] + FILE_SLOTS[f]) % FILE_SLOTS[f];
      file_high[f] = !file_high[f];
    end else begin
      file_take[f] = file_high[f] ? file_take[f] - words : file_take[f] + words;
      file_take[f] = (file_take[f] + 4 * FILE_SLOTS[f]) % FILE_SLOTS[f];
    end
  endtask

  task automatic read_core(line_t line);
    core_read = 1'b1;
    core_mask = ~line.core_word.written;
    #0.1;
    checks++;
    for (int j = 0; j < 4; j++) begin
      int expected;
      expected = line.core_word.written[j] ? line.core_word.value[j] : 0;
      if (core[j] !== 20'(expected)) begin
        fail($sformatf("%s: core lane %0d is %0d, expected %0d", describe(line.cmd), j, core[j], expected));
      end
    end
    reader_wait();
  endtask

  task automatic read_line(line_t line, int index);
    int  waited;
    bit  forward;

    forward = line.cmd.log2n > 3'd2 && line.cmd.ttype == TR_DCT2 && !line.cmd.inverse;

    waited = 0;
    while (loaded_count <= index) begin
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: not loaded after %0d cycles", describe(line.cmd), waited));
        return;
      end
      reader_wait();
    end

    if (line.cmd.log2n == 3'd2) begin
      line4_take = 1'b1;
      #0.1;
      checks++;
      for (int i = 0; i < 4; i++) begin
        if (line4[i] !== 20'(line.core_word.value[i])) begin
          fail($sformatf("%s: 4-point lane %0d is %0d, expected %0d", describe(line.cmd), i, line4[i],
                         line.core_word.value[i]));
        end
      end
      reader_wait();
      return;
    end

    // files in the order of the line's phases: a forward line reads fold 1,
    // fold 2, starts its core and then reads the deeper folds, an inverse
    // line starts its core and reads the deepest fold first
    if (forward) begin
      read_file_words(line, 0, 1'b1);
      waited = 0;
      while (folded_count <= forward_read) begin
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("%s: not folded after %0d cycles", describe(line.cmd), waited));
          return;
        end
        reader_wait();
      end
      forward_read++;
      read_file_words(line, 1, 1'b1);
      read_core(line);
      read_file_words(line, 2, 1'b1);
      read_file_words(line, 3, 1'b1);
    end else begin
      if (line.has_core) read_core(line);
      for (int f = 3; f >= 0; f--) read_file_words(line, f, 1'b0);
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      folded_count <= 0;
    end else if (folded) begin
      folded_count <= folded_count + 1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      loaded_count <= 0;
    end else if (loaded) begin
      if (sent.size() <= loaded_count) begin
        fail("loaded with no line sent");
      end else if (loaded_cmd !== sent[loaded_count].cmd) begin
        fail($sformatf("loaded command %h, expected %s", loaded_cmd, describe(sent[loaded_count].cmd)));
      end
      loaded_count <= loaded_count + 1;
    end
  end

  int reader_index = 0;

  task automatic reader_loop();
    forever begin
      @(negedge clk);
      if (pending.size() > 0) begin
        line_t line;
        line = pending.pop_front();
        read_line(line, reader_index);
        reader_index++;
        lines_read++;
        lines_total++;
      end
    end
  endtask

  task automatic drain();
    int waited = 0;
    while ((pending.size() > 0 || lines_read < sent.size()) && waited < 20 * WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (pending.size() > 0 || lines_read < sent.size()) begin
      fail($sformatf("%0d lines sent, %0d read after %0d cycles", sent.size(), lines_read, waited));
    end
    repeat (4) @(posedge clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic reset_all();
    @(negedge clk);
    disable reader_loop;
    idle_reads();
    in_valid = 1'b0;
    rst = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
    checks++;
    if (in_ready !== 1'b0) fail("in_ready is not 0 in reset");
    @(negedge clk);
    rst = 1'b0;
    sent.delete();
    pending.delete();
    reader_index = 0;
    lines_read = 0;
    forward_read = 0;
    file_high = '{0, 0, 0, 0};
    file_take = '{0, 0, 0, 0};
    fork
      reader_loop();
    join_none
  endtask

  int first_cycle;
  int cycles;

  initial begin
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    in_cmd = '0;
    rst = 1'b0;
    reset_all();

    // every size, type and direction, full length and shortest, one at a time
    for (int log2n = 2; log2n <= 6; log2n++) begin
      for (int kind = 0; kind < 4; kind++) begin
        if (kind >= 2 && log2n == 6) continue;
        send(random_line(log2n, kind >= 2 ? kind - 1 : 0, kind % 2, 1 << log2n));
        drain();
        send(random_line(log2n, kind >= 2 ? kind - 1 : 0, kind % 2, 4));
        drain();
      end
    end

    // a lone forward 64-point line, beats always valid
    first_cycle = $time;
    send(random_line(6, 0, 1'b0, 64));
    cycles = ($time - first_cycle) / 2;
    $display("line_files_tb: a forward 64-point line took %0d cycles to enter", cycles);
    drain();

    // back to back at random lengths, reader always ready, then slow
    for (int n = 0; n < 400; n++) send(any_line());
    drain();
    read_percent = 20;
    valid_percent = 70;
    for (int n = 0; n < 300; n++) send(any_line());
    drain();

    // forward lines of 64 points back to back, then mixed with inverse lines
    read_percent = 100;
    valid_percent = 100;
    for (int n = 0; n < 20; n++) send(random_line(6, 0, 1'b0, 64));
    for (int n = 0; n < 40; n++) send(random_line(6, 0, n % 2, 4 * $urandom_range(1, 16)));
    drain();

    // mixes of the plan's review: forward and inverse lines in turn, a DST-VII
    // line between forward lines, and runs of inverse lines with few inputs,
    // each with a slow reader so that older words hold their slots
    read_percent = 30;
    for (int n = 0; n < 12; n++) begin
      send(random_line(5, 0, 1'b0, 32));
      send(random_line(5, 0, 1'b1, 32));
      send(random_line(6, 0, 1'b0, 64));
      send(random_line(6, 0, 1'b1, 32));
    end
    for (int n = 0; n < 12; n++) begin
      send(random_line(5, 0, 1'b0, 32));
      send(random_line(5, 1, n % 2, 32));
      send(random_line(5, 0, 1'b0, 4 * $urandom_range(1, 8)));
    end
    for (int n = 0; n < 12; n++) begin
      send(random_line(5, 0, 1'b0, 32));
      send(random_line(5, 0, 1'b0, 32));
      send(random_line(5 + n % 2, 0, 1'b1, 32));
    end
    for (int n = 0; n < 12; n++) send(random_line(4, 0, 1'b1, 4));
    for (int n = 0; n < 12; n++) send(random_line(5, 0, 1'b1, 12));
    for (int n = 0; n < 12; n++) send(random_line(6, 0, 1'b1, 32));
    for (int n = 0; n < 12; n++) send(random_line(2, $urandom_range(0, 2), n % 2, 4));
    drain();

    // reset in mid-traffic, and a line in the first cycle after it
    read_percent = 100;
    fork
      for (int n = 0; n < 30; n++) send(any_line());
    join_none
    repeat ($urandom_range(20, 60)) @(posedge clk);
    disable fork;
    reset_all();
    if (in_ready !== 1'b1) begin
      @(posedge clk);
      #0.1;
    end
    checks++;
    if (in_ready !== 1'b1) fail("in_ready is not 1 after the reset");
    for (int n = 0; n < 200; n++) send(any_line());
    drain();

    $display("line_files_tb: %0d checks, %0d errors, %0d lines read", checks, errors, lines_total);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("line_files_tb: failed");
    end
    $finish;
  end

endmodule
