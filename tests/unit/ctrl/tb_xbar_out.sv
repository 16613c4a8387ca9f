module tb_xbar_out;

  import xpt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 200000;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              ref_word = 1'b0;
  logic              ref_line = 1'b0;
  logic              ref_frame = 1'b0;

  logic              word_tick;
  logic              line_tick;
  logic              decide_tick;
  logic              pop_tick_early;
  logic              pop_tick;
  logic              tx_tick;
  logic [10:0]       ref_line_num;
  logic [5:0]        slots_since_line;
  logic [12:0]       line_length;
  logic [10:0]       pop_line_num;
  logic [12:0]       pop_word_idx;

  logic [31:0][19:0] read_word;
  logic [31:0][19:0] group_word [4];
  logic [15:0][4:0]  select;
  logic [15:0][19:0] xbar_word;
  logic [15:0][19:0] tx_data;
  logic [15:0]       tx_valid;

  logic              bus_we = 1'b0;
  logic              bus_re = 1'b0;
  logic [9:0]        bus_addr = '0;
  logic [31:0]       bus_wdata = '0;
  logic [15:0][31:0] lane_rdata;
  logic [31:0]       bus_rdata;

  int                corrupt_group = -1;

  always #4.1665 clk = ~clk;

  // UNITS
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

  // The copy of the pop tick that each bank slice and out lane registers from pop_tick_early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_tick <= 1'b0;
    end else begin
      pop_tick <= pop_tick_early;
    end
  end

  // Read-ahead buffer stand-in: the word names its input, line and index.
  always_ff @(posedge clk) begin
    if (pop_tick) begin
      for (int i = 0; i < 32; i++) begin
        read_word[i] <= {5'(i), pop_line_num[4:0], pop_word_idx[9:0]};
      end
    end
  end

  // The bad-input run flips one bit into one group only.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_word[g] = read_word;
      if (g == corrupt_group) begin
        group_word[g][3][0] = ~read_word[3][0];
      end
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_xbar
    xbar_group u_xbar (
      .clk(clk),
      .scan_en(1'b0),
      .in_word(group_word[g]),
      .select(select[4*g+3:4*g]),
      .out_word(xbar_word[4*g+3:4*g])
    );
  end

  for (genvar k = 0; k < 16; k++) begin : g_out
    out_lane #(
      .INDEX(k)
    ) u_out (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .pop_tick_early(pop_tick_early),
      .tx_tick(tx_tick),
      .pop_line_num(pop_line_num),
      .pop_word_idx(pop_word_idx),
      .select(select[k]),
      .xbar_word(xbar_word[k]),
      .tx_data(tx_data[k]),
      .tx_valid(tx_valid[k]),
      .bus_we(bus_we),
      .bus_re(bus_re),
      .bus_addr(bus_addr),
      .bus_wdata(bus_wdata),
      .bus_rdata(lane_rdata[k])
    );
  end

  always_comb begin
    bus_rdata = '0;
    for (int k = 0; k < 16; k++) begin
      bus_rdata = bus_rdata | lane_rdata[k];
    end
  end

  // MODEL
  int          active_model [16];
  int          shadow_model [16];
  int          switch_model [16];
  logic [31:0][19:0] word_history [MAX_CYCLES];
  int          source_history [MAX_CYCLES][16];
  bit          pop_history [MAX_CYCLES];
  int          pop_line_history [MAX_CYCLES];
  int          pop_index_history [MAX_CYCLES];
  bit          ref_word_history [MAX_CYCLES];
  int          last_source [16];
  int          change_line [16];
  int          change_index [16];
  int          changes [16];

  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          tx_words = 0;
  int          swaps = 0;
  int          most_swaps = 0;
  bit          read_pending = 1'b0;
  int          read_expect = 0;
  int          read_want = -1;
  string       read_what;
  int          read_address = 0;

  // register operations queued by the scenario
  bit          op_write [$];
  int          op_address [$];
  int          op_value [$];
  int          op_want [$];
  string       op_what [$];

  // collision slots, each issued once in the cycle its condition holds
  bit          random_traffic = 1'b0;
  int          collide_lane = -1;     // shadow write in the swap cycle of this lane
  int          collide_value = 0;
  bit          early = 1'b0;          // bad input: one cycle before the swap instead
  int          switch_lane = -1;      // switch-line write in a comparison cycle of this lane
  int          switch_value = 0;
  bit          switch_on_match = 1'b0;
  int          read_lane = -1;        // ACTIVE read in the swap cycle of this lane
  int          read_lane_want = 0;
  int          collide_seen = 0;
  int          switch_seen = 0;
  int          read_seen = 0;

  task automatic expect_equal(string name, int got, int want);
    checks++;
    if (got != want) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: %s is 0x%0h, expected 0x%0h", cycle, name, got, want);
      end
    end
  endtask

  function automatic bit swap_now(int k);
    return pop_tick && (int'(pop_line_num) == switch_model[k]) && (int'(pop_word_idx) == SWITCH_WORD);
  endfunction

  // The pop after word SWITCH_WORD - 1 comes in the next cycle when its ref_word was there.
  function automatic bit swap_next(int k);
    int r;
    r = cycle + 1 - (OUTPUT_LATENCY - 4);
    return (r >= 0) && ref_word_history[r] && (int'(pop_line_num) == switch_model[k])
           && (int'(pop_word_idx) == SWITCH_WORD - 1);
  endfunction

  function automatic int register_value(int address);
    if (address >= 'h40 && address < 'h50) begin
      return shadow_model[address - 'h40];
    end
    if (address >= 'h50 && address < 'h60) begin
      return switch_model[address - 'h50];
    end
    if (address >= 'h60 && address < 'h70) begin
      return active_model[address - 'h60];
    end
    return 0;
  endfunction

  task automatic drive_write(int address, int value);
    bus_we = 1'b1;
    bus_re = 1'b0;
    bus_addr = 10'(address);
    bus_wdata = 32'(value);
  endtask

  task automatic drive_read(int address, int want, string what);
    bus_we = 1'b0;
    bus_re = 1'b1;
    bus_addr = 10'(address);
    bus_wdata = $urandom;
    read_want = want;
    read_what = what;
  endtask

  initial begin
    for (int k = 0; k < 16; k++) begin
      active_model[k] = k;
      shadow_model[k] = k;
      switch_model[k] = 7;
      last_source[k] = k;
      changes[k] = 0;
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      int t;
      int source;
      int swap_count;
      int write_address;
      int write_value;
      t = cycle;
      if (t >= MAX_CYCLES) begin
        $fatal(1, "bench ran past its history");
      end
      ref_word_history[t] = ref_word;

      // STIMULUS FOR THIS CYCLE
      bus_we = 1'b0;
      bus_re = 1'b0;
      if (collide_lane >= 0 && (early ? swap_next(collide_lane) : swap_now(collide_lane))) begin
        drive_write('h40 + collide_lane, collide_value);
        collide_lane = -1;
        collide_seen++;
      end else if (switch_lane >= 0 && pop_tick && int'(pop_word_idx) == SWITCH_WORD
                   && ((int'(pop_line_num) == switch_model[switch_lane]) == switch_on_match)) begin
        drive_write('h50 + switch_lane, switch_on_match ? switch_value : int'(pop_line_num));
        switch_lane = -1;
        switch_seen++;
      end else if (read_lane >= 0 && swap_now(read_lane)) begin
        drive_read('h60 + read_lane, read_lane_want, "ACTIVE read in the swap cycle");
        read_lane = -1;
        read_seen++;
      end else if (op_write.size() > 0 && !read_pending) begin
        if (op_write[0]) begin
          drive_write(op_address[0], op_value[0]);
        end else begin
          drive_read(op_address[0], op_want[0], op_what[0]);
        end
        void'(op_write.pop_front());
        void'(op_address.pop_front());
        void'(op_value.pop_front());
        void'(op_want.pop_front());
        void'(op_what.pop_front());
      end else if (random_traffic && $urandom_range(0, 7) == 0) begin
        case ($urandom_range(0, 3))
          0: drive_write('h40 + $urandom_range(0, 15), $urandom);
          1: drive_write('h50 + $urandom_range(0, 15), $urandom_range(1, 12) | ($urandom & 32'hFFFF_F800));
          default: drive_read($urandom_range('h3F, 'h70), -1, "random read");
        endcase
      end

      // CHECKS OF THIS CYCLE
      word_history[t] = read_word;
      pop_history[t] = pop_tick;
      pop_line_history[t] = int'(pop_line_num);
      pop_index_history[t] = int'(pop_word_idx);
      for (int k = 0; k < 16; k++) begin
        source_history[t][k] = active_model[k];
        expect_equal($sformatf("select[%0d]", k), int'(select[k]), active_model[k]);
        if (t >= 2) begin
          expect_equal($sformatf("xbar_word[%0d]", k), int'(xbar_word[k]),
                       int'(word_history[t - 2][source_history[t - 2][k]]));
        end
        if (t >= OUTPUT_LATENCY) begin
          expect_equal($sformatf("tx_valid[%0d]", k), int'(tx_valid[k]),
                       int'(ref_word_history[t - OUTPUT_LATENCY]));
        end
        if (tx_valid[k] && t >= 4) begin
          source = source_history[t - 3][k];
          expect_equal($sformatf("tx_data[%0d]", k), int'(tx_data[k]), int'(word_history[t - 3][source]));
          if (pop_history[t - 4]) begin
            expect_equal($sformatf("tx word of lane %0d", k), int'(tx_data[k]),
                         int'({5'(source), 5'(pop_line_history[t - 4]), 10'(pop_index_history[t - 4])}));
          end else begin
            expect_equal($sformatf("pop four cycles before tx of lane %0d", k), 0, 1);
          end
          if (int'(tx_data[k][19:15]) != last_source[k]) begin
            change_line[k] = int'(tx_data[k][14:10]);
            change_index[k] = int'(tx_data[k][9:0]);
            changes[k]++;
            last_source[k] = int'(tx_data[k][19:15]);
          end
          tx_words++;
        end
      end
      if (read_pending) begin
        expect_equal($sformatf("read of 0x%0h", read_address), int'(bus_rdata), read_expect);
        if (read_want >= 0) begin
          expect_equal(read_what, int'(bus_rdata), read_want);
        end
        read_pending = 1'b0;
      end

      // MODEL UPDATE AT THE END OF THIS CYCLE
      // The swap compares and copies the values from before this cycle's write.
      swap_count = 0;
      for (int k = 0; k < 16; k++) begin
        if (swap_now(k)) begin
          active_model[k] = shadow_model[k];
          swap_count++;
        end
      end
      swaps += swap_count;
      if (swap_count > most_swaps) begin
        most_swaps = swap_count;
      end
      if (bus_we) begin
        write_address = int'(bus_addr);
        write_value = int'(bus_wdata);
        if (write_address >= 'h40 && write_address < 'h50) begin
          shadow_model[write_address - 'h40] = write_value & 'h1F;
        end
        if (write_address >= 'h50 && write_address < 'h60) begin
          switch_model[write_address - 'h50] = write_value & 'h7FF;
        end
      end
      if (bus_re) begin
        read_pending = 1'b1;
        read_address = int'(bus_addr);
        // the read data is taken in the next cycle, after this cycle's updates
        read_expect = register_value(read_address);
      end
      cycle++;
    end
  end

  // SCENARIO ROUTINES
  task automatic queue_write(int address, int value);
    op_write.push_back(1'b1);
    op_address.push_back(address);
    op_value.push_back(value);
    op_want.push_back(-1);
    op_what.push_back("");
  endtask

  task automatic queue_read(int address, int want, string what);
    op_write.push_back(1'b0);
    op_address.push_back(address);
    op_value.push_back(0);
    op_want.push_back(want);
    op_what.push_back(what);
  endtask

  task automatic wait_queue();
    while (op_write.size() > 0 || read_pending) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  // REFERENCE STIMULUS
  int accumulator = 0;

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic send_line(int words, bit first);
    int sent;
    sent = 0;
    while (sent < words) begin
      next_cycle();
      accumulator += 99;
      ref_word = (accumulator >= 160);
      if (ref_word) begin
        accumulator -= 160;
      end
      ref_line = ref_word && (sent == 0);
      ref_frame = ref_word && (sent == 0) && first;
      if (ref_word) begin
        sent++;
      end
    end
  endtask

  task automatic send_frame(int lines);
    for (int n = 0; n < lines; n++) begin
      send_line($urandom_range(40, 120), n == 0);
    end
  endtask

  initial begin
    int new_map [16];
    if ($test$plusargs("break_xbar")) begin
      corrupt_group = 2;
    end
    if ($test$plusargs("break_collision")) begin
      early = 1'b1;
    end
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // RESET VALUES
    for (int k = 0; k < 16; k++) begin
      queue_read('h40 + k, k, "shadow reset value");
      queue_read('h50 + k, 7, "switch reset value");
      queue_read('h60 + k, k, "active reset value");
    end
    queue_read('h70, 0, "unmapped address");
    wait_queue();

    // ALL 16 SELECTS CHANGE ON ONE WORD
    send_frame(3);
    for (int k = 0; k < 16; k++) begin
      new_map[k] = 31 - 2 * k;
      queue_write('h40 + k, new_map[k]);
      // the bad-input run gives output 5 another line
      queue_write('h50 + k, ($test$plusargs("break_switch") && k == 5) ? 6 : 5);
    end
    wait_queue();
    for (int k = 0; k < 16; k++) begin
      changes[k] = 0;
    end
    send_frame(8);
    send_frame(1);
    repeat (OUTPUT_LATENCY + 8) next_cycle();
    if (most_swaps != 16) begin
      errors++;
      $display("ERROR most swaps in one cycle is %0d, expected 16", most_swaps);
    end
    for (int k = 0; k < 16; k++) begin
      if (changes[k] != 1 || change_line[k] != 5 || change_index[k] != SWITCH_WORD || last_source[k] != new_map[k]) begin
        errors++;
        $display("ERROR lane %0d changed %0d times, last at line %0d word %0d to input %0d", k, changes[k],
                 change_line[k], change_index[k], last_source[k]);
      end
    end

    // SHADOW WRITE MEETS THE SWAP
    // The swap takes the old shadow; the new value waits for the next switch point.
    queue_write('h40 + 6, 9);
    wait_queue();
    collide_value = 17;
    collide_lane = 6;
    send_frame(8);
    send_frame(1);
    queue_read('h60 + 6, 9, "swap meeting a shadow write takes the old shadow");
    queue_read('h40 + 6, 17, "shadow write in the swap cycle is kept");
    wait_queue();
    send_frame(8);
    queue_read('h60 + 6, 17, "new shadow taken at the next switch point");
    wait_queue();
    if (collide_seen != 1) begin
      errors++;
      $display("ERROR shadow collision write issued %0d times", collide_seen);
    end

    // SWITCH-LINE WRITE IN THE CYCLE OF ITS COMPARISON
    // The comparison uses the old line: a match on the old line still swaps.
    queue_write('h40 + 2, 21);
    wait_queue();
    switch_value = 3;
    switch_on_match = 1'b1;
    switch_lane = 2;
    send_frame(8);
    queue_read('h60 + 2, 21, "switch-line write in the matching cycle still swaps");
    queue_read('h50 + 2, 3, "switch-line write kept");
    queue_write('h40 + 2, 22);
    wait_queue();
    // A new line that matches only from the write on does not swap in that cycle.
    switch_on_match = 1'b0;
    switch_lane = 2;
    while (switch_lane >= 0) begin
      send_line(60, 1'b0);
    end
    queue_read('h60 + 2, 21, "switch-line write in a non-matching cycle does not swap");
    wait_queue();
    send_frame(12);
    queue_read('h60 + 2, 22, "new switch line swaps from the next frame");
    wait_queue();

    // READ OF ACTIVE IN THE SWAP CYCLE
    // The read data comes one cycle after bus_re, so it shows the new map.
    queue_write('h40 + 11, 30);
    queue_write('h50 + 11, 2);
    wait_queue();
    read_lane_want = 30;
    read_lane = 11;
    send_frame(4);
    send_frame(1);
    if (read_seen != 1 || switch_seen != 2) begin
      errors++;
      $display("ERROR collision slots issued: read %0d, switch %0d", read_seen, switch_seen);
    end

    // RANDOM MAPS, LINES AND READS
    random_traffic = 1'b1;
    for (int f = 0; f < 60; f++) begin
      send_frame($urandom_range(6, 12));
    end
    random_traffic = 1'b0;
    repeat (OUTPUT_LATENCY + 8) next_cycle();

    $display("checked %0d values in %0d cycles, %0d tx words, %0d swaps", checks, cycle, tx_words, swaps);
    if (errors == 0 && tx_words > 100000 && swaps > 500) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL: %0d errors", errors);
      $fatal(1, "crossbar and out lane bench failed");
    end
    $finish;
  end

endmodule
