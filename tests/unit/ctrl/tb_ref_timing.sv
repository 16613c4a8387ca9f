module tb_ref_timing;

  import xpt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 400000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ref_word = 1'b0;
  logic        ref_line = 1'b0;
  logic        ref_frame = 1'b0;
  logic        drop = 1'b0;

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

  always #4.1665 clk = ~clk;

  // The bad-input run hides one ref_word pulse from the unit only.
  ref_timing u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_word(ref_word & ~drop),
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

  // The copy of the pop tick that each bank slice and out lane registers from pop_tick_early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_tick <= 1'b0;
    end else begin
      pop_tick <= pop_tick_early;
    end
  end

  // PIN HISTORY AND MODEL STATE, per cycle
  bit          pin_word [MAX_CYCLES];
  bit          pin_line [MAX_CYCLES];
  bit          pin_frame [MAX_CYCLES];
  int          words_before [MAX_CYCLES + 1];  // ref_word pulses in cycles 0 .. t-1
  int          latest_start [MAX_CYCLES];      // latest r0 at or before t, -1 if none
  int          number_of [MAX_CYCLES];         // line number given to the line starting at r0

  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          pops_checked = 0;
  int          model_line_num = 0;
  int          previous_start = -1;
  int          starts = 0;
  int          break_cycle = -1;

  function automatic int sat(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic bit starts_at(int t);
    return (t >= 0) && pin_word[t] && pin_line[t];
  endfunction

  function automatic bit word_at(int t);
    return (t >= 0) && pin_word[t];
  endfunction

  task automatic expect_equal(string name, int got, int want);
    checks++;
    if (got != want) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s is %0d, expected %0d", cycle, name, got, want);
      end
    end
  endtask

  // CHECK, in the middle of each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      int t;
      int r;
      int r0;
      int length_start;
      t = cycle;
      if (t >= MAX_CYCLES - 1) begin
        $fatal(1, "bench ran past its history");
      end
      pin_word[t] = ref_word;
      pin_line[t] = ref_line;
      pin_frame[t] = ref_frame;
      words_before[t + 1] = words_before[t] + int'(ref_word);
      if (ref_word && ref_line) begin
        latest_start[t] = t;
      end else begin
        latest_start[t] = (t > 0) ? latest_start[t - 1] : -1;
      end

      // line number from cycle r0 + 2
      if (starts_at(t - 2)) begin
        if (pin_frame[t - 2]) begin
          model_line_num = 1;
        end else if (model_line_num != 0) begin
          model_line_num = sat(model_line_num + 1, 2047);
        end
        number_of[t - 2] = model_line_num;
      end

      expect_equal("word_tick", int'(word_tick), int'(word_at(t - 1)));
      expect_equal("line_tick", int'(line_tick), int'(starts_at(t - 1)));
      expect_equal("decide_tick", int'(decide_tick), int'(starts_at(t - DECISION_DELAY)));
      expect_equal("pop_tick_early", int'(pop_tick_early), int'(word_at(t - (OUTPUT_LATENCY - 5))));
      expect_equal("pop_tick", int'(pop_tick), int'(word_at(t - (OUTPUT_LATENCY - 4))));
      expect_equal("tx_tick", int'(tx_tick), int'(word_at(t - (OUTPUT_LATENCY - 1))));
      expect_equal("ref_line_num", int'(ref_line_num), model_line_num);

      // pulses of word_tick in cycles r0 + 1 .. t - 1 are ref_word pulses in r0 .. t - 2
      if (t >= 1 && latest_start[t - 1] >= 0) begin
        r0 = latest_start[t - 1];
        expect_equal("slots_since_line", int'(slots_since_line), sat(words_before[t - 1] - words_before[r0], 63));
      end

      // line_length from r0 + 2, once a whole line has passed
      if (t >= 2 && latest_start[t - 2] >= 0) begin
        r0 = latest_start[t - 2];
        length_start = (r0 > 0) ? latest_start[r0 - 1] : -1;
        if (length_start >= 0) begin
          expect_equal("line_length", int'(line_length), sat(words_before[r0] - words_before[length_start], 8191));
        end
      end

      // the word that pops came to the pins at r
      r = t - (OUTPUT_LATENCY - 4);
      if (pop_tick && r >= 0 && latest_start[r] >= 0) begin
        r0 = latest_start[r];
        expect_equal("pop_word_idx", int'(pop_word_idx), sat(words_before[r] - words_before[r0], 8191));
        expect_equal("pop_line_num", int'(pop_line_num), number_of[r0]);
        pops_checked++;
      end
      cycle++;
    end
  end

  // STIMULUS
  // Pins change 1 ns after the clock edge, as from a register outside.
  int cadence_mode = 0;
  int accumulator = 0;

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  function automatic bit word_now();
    if (cadence_mode == 0) begin
      // 74.25 M words per second on 120 MHz: 99 words in 160 cycles
      accumulator += 99;
      if (accumulator >= 160) begin
        accumulator -= 160;
        return 1'b1;
      end
      return 1'b0;
    end else if (cadence_mode == 1) begin
      return ($urandom_range(0, 99) < 70);
    end else begin
      return 1'b1;
    end
  endfunction

  // One line: words words, the first with ref_line, and with ref_frame when first is set.
  task automatic send_line(int words, bit first);
    int sent;
    sent = 0;
    while (sent < words) begin
      next_cycle();
      ref_word = word_now();
      ref_line = 1'b0;
      ref_frame = 1'b0;
      if (ref_word) begin
        if (sent == 0) begin
          ref_line = 1'b1;
          ref_frame = first;
          starts++;
        end
        sent++;
      end else begin
        // ref_line and ref_frame mean nothing without ref_word
        ref_line = ($urandom_range(0, 3) == 0);
        ref_frame = ($urandom_range(0, 3) == 0);
      end
      drop = (break_cycle >= 0) && (cycle >= break_cycle) && ref_word && (cycle < break_cycle + 3);
    end
  endtask

  task automatic send_frame(int lines, int shortest, int longest);
    for (int n = 0; n < lines; n++) begin
      send_line($urandom_range(shortest, longest), n == 0);
      if ($urandom_range(0, 15) == 0) begin
        cadence_mode = $urandom_range(0, 2);
      end
    end
  endtask

  initial begin
    if ($test$plusargs("break")) begin
      break_cycle = 20000;
    end
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // lines before the first frame count as line 0
    for (int n = 0; n < 3; n++) begin
      send_line($urandom_range(40, 90), 1'b0);
    end

    // short and odd lines, shorter and longer than the delay lines
    for (int f = 0; f < 30; f++) begin
      send_frame($urandom_range(2, 12), 1, 200);
    end

    // whole lines of the longest formats and a line past the 13-bit count
    cadence_mode = 0;
    send_line(4125, 1'b1);
    send_line(2750, 1'b0);
    send_line(2200, 1'b0);
    send_line(9000, 1'b0);
    send_line(64, 1'b0);

    // a frame past line 2,047
    cadence_mode = 2;
    send_frame(2060, 6, 6);
    cadence_mode = 0;
    send_frame(4, 64, 100);
    repeat (OUTPUT_LATENCY + 4) next_cycle();

    $display("checked %0d values in %0d cycles, %0d line starts, %0d pops", checks, cycle, starts, pops_checked);
    if (errors == 0 && pops_checked > 10000) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL: %0d errors", errors);
      $fatal(1, "ref_timing bench failed");
    end
    $finish;
  end

endmodule
