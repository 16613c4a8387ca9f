// Unit bench of one bank's read path: scheduler, two read sides, a behavioural ring and record source.
module tb_read_side;

  import xpt_pkg::*;

  parameter int RAB_DEPTH = 4;

  localparam int MAX_WORDS = 200000;
  localparam int POP_DELAY = OUTPUT_LATENCY - 4;
  localparam int GAP = POP_DELAY - DECISION_DELAY;

  // SETTINGS
  int cycles;
  int line_words;
  int frame_lines;
  int ref_start;                  // reference slot of the first line start
  int lead [2];                   // reference slots from input line start to reference line start
  int step [2];                   // input line length less the reference's
  int first_pos [2];              // row position of the first line start
  int phase [2];                  // cadence phase of the input against the reference
  int tracker_delay;
  int record_delay;
  int hold_from;
  int hold_cycles;
  int corrupt_at;                 // cycle of a row write whose lap is spoiled
  int stale_clear;
  int burst;                      // report the first in-range line's read burst
  int debug;
  int starve_from;                // the scheduler grants nothing from here on
  int misplace;                   // records point this many words past their line start
  int overfill_from;              // input 0's read side ignores its held words from here on
  int drop_at;                    // cycle from which the next row write of input 0 is not made
  int stop_line [2];              // the input sends no word from word stop_word of its line stop_line on
  int stop_word [2];
  int bist;                       // the hold leaves every ring row with March C-'s checkerboard background
  int reset_lap;                  // lap field of every ring row at reset, -1 for lap 14 with zero words
  int written_all;                // written_rows reads 256 from reset on: every row counts as written
  int written_from_error;         // bench fault: written_from is driven this many rows off the packer's
  int want_unwritten;             // the run must read a row not written since reset or hold that carries the
                                  // expected lap


  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // REFERENCE PINS
  logic ref_word;
  logic ref_line;
  logic ref_frame;

  logic        word_tick;
  logic        line_tick;
  logic        decide_tick;
  logic        pop_tick_early;
  logic        pop_tick;
  logic        tx_tick;
  logic [10:0] ref_line_num;
  logic [5:0]  slots_since_line;
  logic [12:0] line_length;
  logic [10:0] pop_line_num;
  logic [12:0] pop_word_idx;

  ref_timing u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .ref_word(ref_word),
    .ref_line(ref_line),
    .ref_frame(ref_frame),
    .word_tick(word_tick),
    .line_tick(line_tick),
    .decide_tick(decide_tick),
    .pop_tick_early(pop_tick_early),
    .tx_tick(tx_tick),
    .ref_line_num(ref_line_num),
    .slots_since_line(slots_since_line),
    .line_length(line_length),
    .pop_line_num(pop_line_num),
    .pop_word_idx(pop_word_idx)
  );

  // The copy of the pop tick that each bank slice registers from pop_tick_early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_tick <= 1'b0;
    end else begin
      pop_tick <= pop_tick_early;
    end
  end

  // DEVICES UNDER TEST
  logic             hold;
  logic [1:0]       wr_req;
  logic [1:0][7:0]  wr_row;
  logic [1:0][63:0] wr_data;
  logic [1:0]       wr_gnt;
  logic [1:0]       rd_req;
  logic [1:0][7:0]  rd_row;
  logic [1:0]       rd_gnt;
  logic [1:0]       rd_valid;
  logic             men;
  logic             wen;
  logic             ren;
  logic [8:0]       addr;
  logic [63:0]      din;
  logic [63:0]      dout_q;

  logic [1:0]       rec_valid;
  logic [1:0][11:0] rec_row;
  logic [1:0][1:0]  rec_pos;
  logic [1:0][10:0] rec_line;
  logic [1:0][10:0] rec_count;
  logic [1:0]       in_word;
  logic [1:0][11:0] written_from;
  logic [1:0][8:0]  written_rows;
  logic [1:0][19:0] out_word;
  logic             bus_we;
  logic             bus_re;
  logic [9:0]       bus_addr;
  logic [31:0]      bus_wdata;
  logic [1:0][31:0] bus_rdata;

  logic sched_hold;

  assign sched_hold = hold || (starve_from >= 0 && t >= starve_from);

  bank_sched u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .hold(sched_hold),
    .wr_req(wr_req),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .wr_gnt(wr_gnt),
    .rd_req(rd_req),
    .rd_row(rd_row),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din(din)
  );

  for (genvar j = 0; j < 2; j++) begin : g_side
    read_side #(
      .INDEX(j),
      .RAB_DEPTH(RAB_DEPTH)
    ) u_read (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .word_tick(word_tick),
      .line_tick(line_tick),
      .decide_tick(decide_tick),
      .pop_tick(pop_tick),
      .ref_line_num(ref_line_num),
      .slots_since_line(slots_since_line),
      .line_length(line_length),
      .force_out(hold),
      .rec_valid(rec_valid[j]),
      .rec_row(rec_row[j]),
      .rec_pos(rec_pos[j]),
      .rec_line(rec_line[j]),
      .rec_count(rec_count[j]),
      .written_from(written_from[j]),
      .written_rows(written_rows[j]),
      .in_word(in_word[j]),
      .rd_req(rd_req[j]),
      .rd_row(rd_row[j]),
      .rd_gnt(rd_gnt[j]),
      .rd_valid(rd_valid[j]),
      .rd_data(dout_q),
      .out_word(out_word[j]),
      .bus_we(bus_we),
      .bus_re(bus_re),
      .bus_addr(bus_addr),
      .bus_wdata(bus_wdata),
      .bus_rdata(bus_rdata[j])
    );
  end

  // A bench fault for the check's own test: the read side asks for rows without room for them.
  initial begin
    wait (rst_n);
    #1;
    if (overfill_from >= 0) begin
      wait (t == overfill_from);
      force g_side[0].u_read.held = 4'd1;
    end
  end

  // RING
  // The macro operates at the end of the cycle after the grant; its data is registered a cycle later.
  logic [63:0] memory [512];
  logic [63:0] macro_out;
  logic        read_done;
  int          write_cycle [512];
  int          row_first [2][256];           // first word of the row last queued for each ring row

  // Words of every ring row at reset with +reset_lap: not a word of either input.
  localparam logic [19:0] RESET_WORD = 20'h3C3C3;

  // After a BIST run every ring row holds the background of March C-'s last element: bit n of address a is
  // (n + a) modulo 2, so bits 63:60 read 1010 at even addresses and 0101 at odd ones.
  function automatic logic [63:0] background(int a);
    return a[0] ? {16{4'h5}} : {16{4'hA}};
  endfunction

  // BOOKKEEPING
  int          t;
  int          failures;
  int          ref_slot_cycle [MAX_WORDS];   // cycle of each reference slot at the pins
  int          ref_slots;
  int          line_start_slot [4096];       // slot of each reference line start
  int          line_start_cycle [4096];
  int          ref_lines;
  int          in_cycle [2][MAX_WORDS];      // cycle of each input word at the pins
  int          in_words [2];
  logic        decided_in [2][4096];         // expected decision per reference line
  int          decided_word [2][4096];       // first input word of the line, when in range
  logic        decided [2][4096];
  int          pops_checked;
  int          in_range_lines [2];
  int          out_range_lines [2];
  int          cut_lines [2];

  function automatic logic [19:0] value_of(int j, int n);
    return {j[0], 3'b000, 16'(n)};
  endfunction

  // INPUT LINE STARTS
  // Input line k starts at word first_word[j] + k * (line_words + step[j]) and carries line number k.
  int first_word [2];
  int stop_at [2];                // first word that the input does not send, -1 for none

  // Word n goes to position n % 3 of row n / 3. A row is written when its third word arrives, so the
  // first row that a stopped input never completes starts at this word.
  function automatic int unwritten_from(int j);
    return stop_at[j] - stop_at[j] % 3;
  endfunction

  function automatic int line_of_word(int j, int n);
    int length = line_words + step[j];
    if (n < first_word[j] || (n - first_word[j]) % length != 0) begin
      return -1;
    end
    return (n - first_word[j]) / length;
  endfunction

  function automatic int number_of(int k);
    return k % frame_lines + 1;
  endfunction

  // REFERENCE CADENCE
  // 99 words in 160 cycles from a phase accumulator: never three in three cycles, never two idle.
  int ref_acc;
  int in_acc [2];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 60000;
    if (!$value$plusargs("line_words=%d", line_words)) line_words = 2200;
    if (!$value$plusargs("frame_lines=%d", frame_lines)) frame_lines = 1125;
    if (!$value$plusargs("ref_start=%d", ref_start)) ref_start = 900;
    if (!$value$plusargs("lead0=%d", lead[0])) lead[0] = 0;
    if (!$value$plusargs("lead1=%d", lead[1])) lead[1] = 700;
    if (!$value$plusargs("step0=%d", step[0])) step[0] = 0;
    if (!$value$plusargs("step1=%d", step[1])) step[1] = 0;
    if (!$value$plusargs("pos0=%d", first_pos[0])) first_pos[0] = 0;
    if (!$value$plusargs("pos1=%d", first_pos[1])) first_pos[1] = 1;
    if (!$value$plusargs("phase0=%d", phase[0])) phase[0] = 0;
    if (!$value$plusargs("phase1=%d", phase[1])) phase[1] = 0;
    if (!$value$plusargs("tracker_delay=%d", tracker_delay)) tracker_delay = 2;
    if (!$value$plusargs("record_delay=%d", record_delay)) record_delay = 16;
    if (!$value$plusargs("hold_from=%d", hold_from)) hold_from = -1;
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = 0;
    if (!$value$plusargs("corrupt_at=%d", corrupt_at)) corrupt_at = -1;
    if (!$value$plusargs("stale_clear=%d", stale_clear)) stale_clear = 0;
    if (!$value$plusargs("burst=%d", burst)) burst = 0;
    if (!$value$plusargs("debug=%d", debug)) debug = 0;
    if (!$value$plusargs("starve_from=%d", starve_from)) starve_from = -1;
    if (!$value$plusargs("misplace=%d", misplace)) misplace = 0;
    if (!$value$plusargs("overfill_from=%d", overfill_from)) overfill_from = -1;
    if (!$value$plusargs("drop_at=%d", drop_at)) drop_at = -1;
    if (!$value$plusargs("stop_line0=%d", stop_line[0])) stop_line[0] = -1;
    if (!$value$plusargs("stop_line1=%d", stop_line[1])) stop_line[1] = -1;
    if (!$value$plusargs("stop_word0=%d", stop_word[0])) stop_word[0] = 0;
    if (!$value$plusargs("stop_word1=%d", stop_word[1])) stop_word[1] = 0;
    if (!$value$plusargs("bist=%d", bist)) bist = 0;
    if (!$value$plusargs("written_all=%d", written_all)) written_all = 0;
    if (!$value$plusargs("written_from_error=%d", written_from_error)) written_from_error = 0;
    if (!$value$plusargs("want_unwritten=%d", want_unwritten)) want_unwritten = 0;
    for (int j = 0; j < 2; j++) begin
      // the first line start lands lead slots before the reference's, at row position first_pos
      first_word[j] = ref_start - lead[j];
      first_word[j] = first_word[j] - (first_word[j] % 3) + first_pos[j];
      if (first_word[j] > ref_start - lead[j]) begin
        first_word[j] = first_word[j] - 3;
      end
      stop_at[j] = -1;
      if (stop_line[j] >= 0) begin
        stop_at[j] = first_word[j] + stop_line[j] * (line_words + step[j]) + stop_word[j];
      end
    end
    $display("RAB_DEPTH %0d, lines of %0d words, leads %0d and %0d, steps %0d and %0d, first words %0d and %0d",
             RAB_DEPTH, line_words, lead[0], lead[1], step[0], step[1], first_word[0], first_word[1]);
  end

  // CYCLE PROCESS
  // Each posedge closes cycle t: the bench samples that cycle and drives the next one.
  int          slot_next;
  int          word_ticks;                   // word_tick pulses up to cycle t
  int          count_base [2];               // word_ticks at the record's first word
  int          pending_row [2];
  logic [19:0] fill [2][3];
  int          next_word [2];
  int          offset [2];
  logic        hold_prev;
  int          hold_seen_from;
  logic [19:0] expect_out [2];
  logic        expect_valid;
  int          read_queue [$];
  int          read_expect [$];
  logic        read_pending;
  int          read_value;
  logic        read_late;
  int          read_value_late;
  int          bursts [2];
  int          first_in_range [2];
  int          burst_reads;
  int          grant_cycle [2][4096];
  logic [11:0] grant_row [2];

  initial begin
    t = 0;
    failures = 0;
    ref_acc = 0;
    ref_slots = 0;
    ref_lines = 0;
    slot_next = 0;
    word_ticks = 0;
    hold_prev = 1'b0;
    hold_seen_from = -100000;
    expect_valid = 1'b0;
    read_pending = 1'b0;
    read_late = 1'b0;
    burst_reads = 0;
    for (int j = 0; j < 2; j++) begin
      in_words[j] = 0;
      next_word[j] = 0;
      pending_row[j] = -1;
      first_in_range[j] = -1;
      in_range_lines[j] = 0;
      out_range_lines[j] = 0;
      cut_lines[j] = 0;
    end
    // The macros keep what they held before reset.
    if (!$value$plusargs("reset_lap=%d", reset_lap)) reset_lap = -1;
    for (int i = 0; i < 512; i++) begin
      memory[i] = (reset_lap < 0) ? {4'hE, 60'h0} : {4'(reset_lap), {3{RESET_WORD}}};
      write_cycle[i] = -1;
    end
    ref_word = 1'b0;
    ref_line = 1'b0;
    ref_frame = 1'b0;
    hold = 1'b0;
    wr_req = '0;
    wr_row = '0;
    wr_data = '0;
    rec_valid = '0;
    rec_row = '0;
    rec_pos = '0;
    rec_line = '0;
    rec_count = '0;
    in_word = '0;
    written_from = '0;
    written_rows = '0;
    bus_we = 1'b0;
    bus_re = 1'b0;
    bus_addr = '0;
    bus_wdata = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
  end

  // ring and read-data register
  logic spoiled = 1'b0;
  int   spoiled_word = -1;        // first word of input 0's row that the ring spoiled or did not write

  always @(posedge clk) begin
    if (men && wen) begin
      if (corrupt_at >= 0 && t >= corrupt_at && !spoiled && !addr[8]) begin
        // one row of input 0 gets a wrong lap, as if it had been overwritten
        memory[addr] <= din ^ {4'h5, 60'h0};
        spoiled <= 1'b1;
        spoiled_word <= row_first[0][addr[7:0]];
      end else if (drop_at >= 0 && t >= drop_at && !spoiled && !addr[8]) begin
        // one row write of input 0 is lost, so the row keeps the previous lap
        spoiled <= 1'b1;
        spoiled_word <= row_first[0][addr[7:0]];
      end else begin
        memory[addr] <= din;
      end
      write_cycle[addr] <= t - 1;
    end
    if (men && ren) begin
      macro_out <= memory[addr];
    end
    read_done <= men && ren;
    if (read_done) begin
      dout_q <= macro_out;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      t <= t + 1;
      cycle();
    end
  end

  task automatic cycle();
    logic next_ref;
    int   s;
    int   k;
    int   n;
    logic [19:0] want;

    // outputs of the cycle that ends: popped words
    if (expect_valid) begin
      for (int j = 0; j < 2; j++) begin
        if (out_word[j] !== expect_out[j]) begin
          failures++;
          if (failures < 10) begin
            $display("FAIL cycle %0d input %0d: out_word %h, expected %h", t, j, out_word[j], expect_out[j]);
          end
        end
        pops_checked++;
      end
    end
    expect_valid = 1'b0;
    if (pop_tick) begin
      s = find_slot(t - POP_DELAY);
      for (int j = 0; j < 2; j++) begin
        expect_out[j] = expected(j, s, t);
      end
      expect_valid = 1'b1;
    end

    // register reads: data in the cycle after bus_re
    if (read_late) begin
      check_read(read_value_late);
    end
    read_late = read_pending;
    read_value_late = read_value;
    read_pending = 1'b0;
    bus_re <= 1'b0;
    bus_we <= 1'b0;
    if (stale_clear > 0 && t == stale_clear) begin
      bus_we <= 1'b1;
      bus_addr <= ADDR_STATUS_A;
      bus_wdata <= 32'hFFFF_FFFF;
    end else if (read_queue.size() > 0) begin
      bus_re <= 1'b1;
      bus_addr <= 10'(read_queue.pop_front());
      read_value = read_expect.pop_front();
      read_pending = 1'b1;
    end

    // stale flag: set by the spoiled row, cleared by any write to STATUS_A
    if (stale_clear > 0 && (t == stale_clear - 20 || t == stale_clear + 20)) begin
      read_queue.push_back(int'(ADDR_STATUS_A));
      read_expect.push_back((t < stale_clear) ? (1 << STATUS_A_STALE) : 0);
      read_mask.push_back(1 << STATUS_A_STALE);
    end

    // decisions expected for the line that started D cycles ago
    if (decide_tick) begin
      k = find_line(t - DECISION_DELAY);
      for (int j = 0; j < 2; j++) begin
        decide(j, k);
      end
    end

    // word ticks
    if (word_tick) begin
      word_ticks++;
    end

    // reference pins for cycle t+1
    ref_acc += 99;
    next_ref = 1'b0;
    if (ref_acc >= 160) begin
      ref_acc -= 160;
      next_ref = 1'b1;
    end
    ref_word <= next_ref;
    ref_line <= 1'b0;
    ref_frame <= 1'b0;
    if (next_ref) begin
      ref_slot_cycle[ref_slots] = t + 1;
      if (ref_slots >= ref_start && (ref_slots - ref_start) % line_words == 0) begin
        line_start_slot[ref_lines] = ref_slots;
        line_start_cycle[ref_lines] = t + 1;
        ref_line <= 1'b1;
        ref_frame <= (ref_lines % frame_lines == 0);
        ref_lines++;
      end
      for (int j = 0; j < 2; j++) begin
        // input word n arrives with reference slot n + offset, phase cycles later
        offset[j] = (ref_start - lead[j]) - first_word[j];
        n = ref_slots - offset[j];
        if (n >= 0 && (stop_at[j] < 0 || n < stop_at[j])) begin
          in_cycle[j][n] = t + 1 + phase[j];
          in_words[j] = n + 1;
        end
      end
      ref_slots++;
    end

    // hold window
    hold <= (hold_from >= 0 && t + 1 >= hold_from && t + 1 < hold_from + hold_cycles);
    if (hold) begin
      hold_seen_from = t;
    end

    for (int j = 0; j < 2; j++) begin
      pack(j);
      record(j);
    end

    // word strobe of each input at its packer in cycle t+1, as the tracker's word_valid
    for (int j = 0; j < 2; j++) begin
      in_word[j] <= (next_word[j] < in_words[j]) && (in_cycle[j][next_word[j]] + tracker_delay == t + 1);
    end

    if (hold_prev && !hold) begin
      rec_valid <= '0;
      // No write reaches the macro in the first cycle after hold, so the background is what the ring holds.
      if (bist != 0) begin
        for (int i = 0; i < 512; i++) memory[i] = background(i);
      end
    end
    hold_prev = hold;

    unwritten_watch();

    burst_watch();

    if (t >= cycles) begin
      finish();
    end
  endtask

  function automatic int find_slot(int c);
    int lo = 0;
    int hi = ref_slots - 1;
    while (lo < hi) begin
      int mid = (lo + hi + 1) / 2;
      if (ref_slot_cycle[mid] <= c) lo = mid;
      else hi = mid - 1;
    end
    return (ref_slots > 0 && ref_slot_cycle[lo] == c) ? lo : -1;
  endfunction

  function automatic int find_line(int c);
    for (int k = 0; k < ref_lines; k++) begin
      if (line_start_cycle[k] == c) return k;
    end
    return -1;
  endfunction

  function automatic int slots_between(int a, int b);
    // reference slots in cycles a to b-1
    int count = 0;
    for (int s = 0; s < ref_slots; s++) begin
      if (ref_slot_cycle[s] >= a && ref_slot_cycle[s] < b) count++;
    end
    return count;
  endfunction

  // PACKER
  // One completed row waits for its grant; a row that completes before the grant is an overflow.
  int last_write [2][256];

  // ROWS WRITTEN
  // The packer's rows written since reset or since hold fell: model_rows rows from row counter model_from. In
  // a hold cycle no row counts, and model_from is the row counter of the first row that completes after that
  // cycle. Each write grant outside hold adds one row, up to 256.
  logic [11:0] model_from [2];
  int          model_rows [2];
  int          cleared_at;        // last hold cycle, -1 for reset: rows granted after it hold the input's words

  task automatic pack(int j);
    int n;
    int rc;
    logic granted;
    granted = wr_req[j] && wr_gnt[j];
    if (granted) begin
      last_write[j][wr_row[j]] = t;
      pending_row[j] = -1;
      wr_req[j] <= 1'b0;
    end
    while (next_word[j] < in_words[j] && in_cycle[j][next_word[j]] + tracker_delay <= t) begin
      n = next_word[j];
      next_word[j]++;
      fill[j][n % 3] = value_of(j, n);
      if (n % 3 == 2) begin
        rc = (n / 3) % 4096;
        if (hold) begin
          pending_row[j] = -1;
        end else if (pending_row[j] >= 0) begin
          failures++;
          $display("FAIL cycle %0d input %0d: row %0d completes before row %0d is granted", t, j, rc, pending_row[j]);
        end else begin
          pending_row[j] = rc;
          row_first[j][rc % 256] = n - 2;
          wr_req[j] <= 1'b1;
          wr_row[j] <= 8'(rc);
          wr_data[j] <= {4'(rc >> 8), fill[j][2], fill[j][1], fill[j][0]};
        end
      end
    end
    if (hold) begin
      pending_row[j] = -1;
      wr_req[j] <= 1'b0;
      cleared_at = t;
      model_from[j] = 12'(next_word[j] / 3);
      model_rows[j] = 0;
    end else if (granted && model_rows[j] < 256) begin
      model_rows[j]++;
    end
    written_from[j] <= model_from[j] + 12'(written_from_error);
    written_rows[j] <= (written_all != 0) ? 9'd256 : 9'(model_rows[j]);
  endtask

  // Reads of rows that the input has not written since reset or hold, whose lap field equals the lap that the
  // read side expects.
  int unwritten_reads [2];

  task automatic unwritten_watch();
    int r;
    logic [11:0] asked;
    logic [63:0] content;
    for (int j = 0; j < 2; j++) begin
      if (rd_req[j] && rd_gnt[j]) begin
        asked = (j == 0) ? g_side[0].u_read.fetch_row : g_side[1].u_read.fetch_row;
        r = int'(rd_row[j]);
        content = memory[{j[0], rd_row[j]}];
        if (last_write[j][r] <= cleared_at && content[63:60] == asked[11:8]) begin
          unwritten_reads[j]++;
          if (unwritten_reads[j] == 1) begin
            $display("input %0d: cycle %0d reads row counter %h, not written since cycle %0d, lap field %h", j, t,
                     asked, cleared_at, content[63:60]);
          end
        end
      end
    end
  endtask

  // RECORDS
  int rec_next [2];               // next input line whose record is awaited
  int base_next [2];
  int cur_c0 [2];
  int cur_n0 [2];
  int cur_base [2];
  logic cur_valid [2];

  task automatic record(int j);
    int n0;
    int c0;
    n0 = first_word[j] + rec_next[j] * (line_words + step[j]);
    if (n0 < in_words[j]) begin
      c0 = in_cycle[j][n0];
      if (t == c0) begin
        base_next[j] = word_ticks;
      end
      if (t + 1 == c0 + record_delay) begin
        if (hold_seen_from < c0) begin
          cur_c0[j] = c0;
          cur_n0[j] = n0;
          cur_base[j] = base_next[j];
          cur_valid[j] = 1'b1;
          rec_valid[j] <= 1'b1;
          rec_row[j] <= 12'(((n0 + misplace) / 3) % 4096);
          rec_pos[j] <= 2'((n0 + misplace) % 3);
          rec_line[j] <= 11'(number_of(rec_next[j]));
        end
        rec_next[j]++;
      end
    end
    if (cur_valid[j]) begin
      rec_count[j] <= 11'((word_ticks - cur_base[j] > 2047) ? 2047 : word_ticks - cur_base[j]);
    end
    if (hold_prev && !hold) begin
      cur_valid[j] = 1'b0;
    end
  endtask

  initial begin
    cleared_at = -1;
    for (int j = 0; j < 2; j++) begin
      rec_next[j] = 0;
      cur_valid[j] = 1'b0;
      stop_state[j] = 0;
      stop_line_end[j] = -1;
      stop_black_pops[j] = 0;
      stale_reads[j] = 0;
      unwritten_reads[j] = 0;
      model_from[j] = '0;
      model_rows[j] = 0;
      for (int r = 0; r < 256; r++) last_write[j][r] = -1;
    end
  end

  // DECISIONS
  int decide_cycle [4096];
  int read_mask [$];

  // The stale flag of a stopped input: 0 before the in-range decision of the line in which it stops,
  // 1 from that decision until the first word of its first unwritten row pops, 2 from then on.
  int stop_state [2];
  int stop_line_end [2];          // first word after the line in which the input stops
  int stop_black_pops [2];
  int stale_reads [2];            // STATUS_A reads that expect the stale flag set

  task automatic decide(int j, int k);
    int r0;
    int lead_now;
    logic in;
    logic [10:0] lead_field;
    int since;
    logic spoil;
    if (k < 0) begin
      failures++;
      $display("FAIL cycle %0d: decide_tick with no reference line start %0d cycles before", t, DECISION_DELAY);
      return;
    end
    r0 = line_start_cycle[k];
    decide_cycle[k] = t;
    lead_now = (cur_c0[j] <= r0) ? slots_between(cur_c0[j], r0) : -slots_between(r0, cur_c0[j]);
    in = rec_valid[j] && !hold && (rec_line[j] == 11'(number_of(k))) && lead_now >= 0 && lead_now <= LEAD_MAX;
    decided[j][k] = 1'b1;
    decided_in[j][k] = in;
    decided_word[j][k] = cur_n0[j];
    if (in && stop_at[j] >= 0 && stop_state[j] == 0 && unwritten_from(j) < cur_n0[j] + line_words) begin
      stop_state[j] = 1;
      stop_line_end[j] = cur_n0[j] + line_words;
    end
    if (in) begin
      in_range_lines[j]++;
      if (first_in_range[j] < 0) first_in_range[j] = t;
      if (k > 0 && decided_in[j][k-1] && decided_word[j][k] != decided_word[j][k-1] + line_words) begin
        cut_lines[j]++;
      end
    end else begin
      out_range_lines[j]++;
    end
    // the register shows the lead from the saturating record count
    since = slots_between(r0, t - 1);
    lead_field = (rec_valid[j] && lead_now >= 0) ? 11'(((lead_now + since > 2047) ? 2047 : lead_now + since) - since)
                                                 : 11'h7FF;
    if (debug) $display("decide t %0d input %0d line %0d: rec_valid %0d rec_line %0d number %0d lead %0d rec_count %0d slots %0d c0 %0d r0 %0d in %0d", t, j, k, rec_valid[j], rec_line[j], number_of(k), lead_now, rec_count[j], slots_since_line, cur_c0[j], r0, in);
    // a spoiled row sets stale at a time that the bench does not predict
    spoil = corrupt_at >= 0 || drop_at >= 0;
    read_queue.push_back(int'(ADDR_STATUS_A) + j);
    read_expect.push_back((in ? (1 << STATUS_A_IN_RANGE) : 0) | ((stop_state[j] == 2) ? (1 << STATUS_A_STALE) : 0));
    read_mask.push_back((1 << STATUS_A_IN_RANGE) | (spoil ? 0 : (1 << 28))
                        | ((spoil || stop_state[j] == 1) ? 0 : (1 << STATUS_A_STALE)));
    if (!spoil && stop_state[j] == 2) begin
      stale_reads[j]++;
    end
    read_queue.push_back(int'(ADDR_STATUS_B) + j);
    read_expect.push_back(int'(lead_field) << STATUS_B_LEAD_LSB);
    read_mask.push_back(32'h7FF << STATUS_B_LEAD_LSB);
  endtask

  int mask_now;

  task automatic check_read(int want);
    logic [31:0] got;
    got = bus_rdata[0] | bus_rdata[1];
    if ((got & mask_now) != want) begin
      failures++;
      $display("FAIL cycle %0d: register reads %h, expected %h under mask %h", t, got, want, mask_now);
    end
  endtask

  always @(posedge clk) begin
    if (bus_re) begin
      mask_now <= read_mask.pop_front();
    end
  end

  // EXPECTED WORDS
  function automatic logic [19:0] expected(int j, int s, int c);
    int k;
    int i;
    int n;
    if (s < 0 || ref_lines == 0 || s < line_start_slot[0]) begin
      return BLACK_WORD;
    end
    k = (s - line_start_slot[0]) / line_words;
    i = s - line_start_slot[k];
    if (!decided[j][k] || !decided_in[j][k]) begin
      return BLACK_WORD;
    end
    // force_out blanks the line from its decision on
    if (hold_from >= 0 && hold_from < c && hold_from + hold_cycles > decide_cycle[k]) begin
      return BLACK_WORD;
    end
    // a next line that does not continue this one blanks this line's tail after its decision
    if (k + 1 < ref_lines && decided[j][k+1] && decided_in[j][k+1]
        && decided_word[j][k+1] != decided_word[j][k] + line_words
        && c > decide_cycle[k+1] && c < decide_cycle[k+1] + GAP) begin
      return BLACK_WORD;
    end
    n = decided_word[j][k] + i;
    // a row of another lap leaves as BLACK_WORD: the spoiled row, and every row that a stopped input never completed
    if (j == 0 && spoiled_word >= 0 && n >= spoiled_word && n < spoiled_word + 3) begin
      return BLACK_WORD;
    end
    if (stop_at[j] >= 0 && n >= unwritten_from(j)) begin
      stop_state[j] = 2;
      if (n < stop_line_end[j]) begin
        stop_black_pops[j]++;
      end
      return BLACK_WORD;
    end
    return value_of(j, n);
  endfunction

  // READ BURST OF THE FIRST IN-RANGE LINE
  always @(posedge clk) begin
    if (debug != 0 && t >= debug && t < debug + 80) begin
      $display("t %0d pop %0d req %0d gnt %0d land %0d fill %0d row_n %0d held %0d want %0d pace %0d take %0d under %0d col %0d",
               t, pop_tick, rd_req[0], rd_gnt[0], g_side[0].u_read.land, g_side[0].u_read.fill,
               g_side[0].u_read.row_n, g_side[0].u_read.held, g_side[0].u_read.want, g_side[0].u_read.pace,
               g_side[0].u_read.take, g_side[0].u_read.underflow_hit, g_side[0].u_read.collision);
    end
  end

  task automatic burst_watch();
    if (burst != 0 && first_in_range[0] >= 0 && t <= first_in_range[0] + 24 && rd_req[0] && rd_gnt[0]) begin
      $display("burst: decision %0d, read of row %0d granted at +%0d, its write granted at +%0d, margin %0d cycles",
               first_in_range[0], rd_row[0], t - first_in_range[0], last_write[0][rd_row[0]] - first_in_range[0],
               t - last_write[0][rd_row[0]]);
      if (last_write[0][rd_row[0]] < 0 || last_write[0][rd_row[0]] >= t) begin
        failures++;
        $display("FAIL cycle %0d: row %0d read before its write was granted", t, rd_row[0]);
      end
    end
  endtask

  // RESULT
  int want_in [2];

  initial begin
    if (!$value$plusargs("want_in0=%d", want_in[0])) want_in[0] = -1;
    if (!$value$plusargs("want_in1=%d", want_in[1])) want_in[1] = -1;
  end

  task automatic finish();
    for (int j = 0; j < 2; j++) begin
      $display("input %0d: %0d lines in range, %0d out of range, %0d lines cut", j, in_range_lines[j],
               out_range_lines[j], cut_lines[j]);
      if (want_in[j] == 1 && in_range_lines[j] == 0) begin
        failures++;
        $display("FAIL: input %0d never in range", j);
      end
      if (want_in[j] == 0 && in_range_lines[j] != 0) begin
        failures++;
        $display("FAIL: input %0d in range", j);
      end
      if (stop_at[j] >= 0) begin
        $display("input %0d: stops before word %0d, black from word %0d to %0d: %0d words, stale read %0d times", j,
                 stop_at[j], unwritten_from(j), stop_line_end[j] - 1, stop_black_pops[j], stale_reads[j]);
        if (stop_line_end[j] < 0 || stop_black_pops[j] != stop_line_end[j] - unwritten_from(j)) begin
          failures++;
          $display("FAIL: input %0d: %0d black words after its stop, expected %0d", j, stop_black_pops[j],
                   stop_line_end[j] - unwritten_from(j));
        end
        if (stale_reads[j] == 0) begin
          failures++;
          $display("FAIL: input %0d: the stale flag was not read after its stop", j);
        end
        $display("input %0d: %0d rows written from row counter %h, %0d reads of unwritten rows with the expected lap",
                 j, model_rows[j], model_from[j], unwritten_reads[j]);
      end
    end
    if (want_unwritten != 0 && unwritten_reads[0] + unwritten_reads[1] == 0) begin
      failures++;
      $display("FAIL: no row read that was not written since reset or hold carries the expected lap");
    end
    if (pops_checked == 0 || ref_lines < 3) begin
      failures++;
      $display("FAIL: the run checked %0d pops over %0d lines", pops_checked, ref_lines);
    end
    if (failures != 0) begin
      $display("FAIL: %0d failures, %0d pops checked", failures, pops_checked);
      $fatal(1, "tb_read_side failed");
    end
    $display("PASS: %0d pops checked", pops_checked);
    $finish;
  endtask

endmodule
