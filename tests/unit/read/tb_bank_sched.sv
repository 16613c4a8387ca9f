// Unit bench of the bank scheduler under the worst request patterns that the read sides and packers make.
module tb_bank_sched;

  // SETTINGS
  int cycles;
  int seed;
  int reader_pace;                // cycles from a reader's request to its next, at least
  int hold_every;                 // cycles between hold windows, 0 for none
  int swap_at;                    // one cycle in which the bench spoils the read priority
  int stuck_read_turn_at;         // from this cycle the bench holds the readers' turn for 200 cycles
  int stuck_write_turn_at;        // the same for the writers' turn

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // DEVICE UNDER TEST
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

  bank_sched u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold),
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

  // STIMULUS STATE
  int          t;
  int          failures;
  logic [2:0]  in_history [2];    // word strobes of the last cycles, per writer
  int          in_count [2];
  int          in_words [2];
  int          wr_since [2];      // cycle the pending write was first requested
  int          rd_since [2];
  int          rd_last_grant [2];
  int          rd_next [2];       // earliest cycle of the next request
  int          longest_read;
  int          longest_write;
  int          reads;
  int          writes;
  // turns: the reader and the writer served last (1 for input 2b+1, so 2b goes first after reset)
  logic        rd_served_last;
  logic        wr_served_last;
  int          read_contests;
  int          write_contests;
  // expected command and read data valid, by cycle
  logic        want_men [4];
  logic        want_wen [4];
  logic [8:0]  want_addr [4];
  logic [63:0] want_din [4];
  logic [1:0]  want_valid [4];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reader_pace=%d", reader_pace)) reader_pace = 4;
    if (!$value$plusargs("hold_every=%d", hold_every)) hold_every = 5000;
    if (!$value$plusargs("swap_at=%d", swap_at)) swap_at = -1;
    if (!$value$plusargs("stuck_read_turn_at=%d", stuck_read_turn_at)) stuck_read_turn_at = -1;
    if (!$value$plusargs("stuck_write_turn_at=%d", stuck_write_turn_at)) stuck_write_turn_at = -1;
    void'($urandom(seed));
    t = 0;
    failures = 0;
    longest_read = 0;
    longest_write = 0;
    reads = 0;
    writes = 0;
    rd_served_last = 1'b1;
    wr_served_last = 1'b1;
    read_contests = 0;
    write_contests = 0;
    for (int j = 0; j < 2; j++) begin
      in_history[j] = 3'b010;
      in_count[j] = 0;
      in_words[j] = 0;
      wr_since[j] = -1;
      rd_since[j] = -1;
      rd_last_grant[j] = -100;
      rd_next[j] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      want_men[i] = 1'b0;
      want_valid[i] = 2'b00;
    end
    hold = 1'b0;
    wr_req = '0;
    wr_row = '0;
    wr_data = '0;
    rd_req = '0;
    rd_row = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
  end

  // A bench fault for the check's own test: 50 cycles in which writes win over reads.
  initial begin
    wait (rst_n);
    if (swap_at >= 0) begin
      wait (t == swap_at);
      force u_sched.read_grant = 1'b0;
      force u_sched.write_grant = |wr_req;
      repeat (50) @(posedge clk);
      #1;
      release u_sched.read_grant;
      release u_sched.write_grant;
    end
  end

  // Bench faults for the turn checks' own tests: the scheduler's turn register held for 200 cycles.
  initial begin
    wait (rst_n);
    if (stuck_read_turn_at >= 0) begin
      wait (t == stuck_read_turn_at);
      force u_sched.rd_last = 1'b1;
      repeat (200) @(posedge clk);
      #1;
      release u_sched.rd_last;
    end
  end

  initial begin
    wait (rst_n);
    if (stuck_write_turn_at >= 0) begin
      wait (t == stuck_write_turn_at);
      force u_sched.wr_last = 1'b1;
      repeat (200) @(posedge clk);
      #1;
      release u_sched.wr_last;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      t <= t + 1;
      cycle();
    end
  end

  // Word strobes of one input: never three in three cycles, never two idle, within 1.5 words of 99/160.
  function automatic logic next_strobe(int j);
    logic can_one;
    logic can_zero;
    real  ideal;
    ideal = 99.0 * (t + 1) / 160.0;
    can_one = !(in_history[j][0] && in_history[j][1]) && (in_count[j] + 1 - ideal <= 1.5);
    can_zero = in_history[j][0] && (in_count[j] - ideal >= -1.5);
    if (can_one && can_zero) return 1'($urandom_range(0, 1));
    return can_one;
  endfunction

  task automatic cycle();
    logic [1:0] rd_asked;
    logic [1:0] wr_asked;
    logic       strobe;
    int         slot;

    rd_asked = rd_req;
    wr_asked = wr_req;

    // GRANT RULES
    if ($countones({rd_gnt, wr_gnt}) > 1) fail("more than one grant");
    if ((rd_gnt & ~rd_req) != 0 || (wr_gnt & ~wr_req) != 0) fail("grant without request");
    if (hold && (rd_gnt != 0 || wr_gnt != 0)) fail("grant while hold");
    if (!hold && rd_req != 0 && rd_gnt == 0) fail("a read waits while the bank is free");
    if (!hold && rd_req == 0 && wr_req != 0 && wr_gnt == 0) fail("a write waits while the bank is free");
    if (wr_gnt != 0 && rd_req != 0) fail("a write goes before a read");

    // TURNS
    // Two readers, or two writers, that ask in one cycle: the one not served last goes first.
    if (!hold && rd_req == 2'b11) begin
      read_contests++;
      if (rd_gnt != (rd_served_last ? 2'b01 : 2'b10)) fail("two reads: the reader served last goes first");
    end
    if (!hold && rd_req == 2'b00 && wr_req == 2'b11) begin
      write_contests++;
      if (wr_gnt != (wr_served_last ? 2'b01 : 2'b10)) fail("two writes: the writer served last goes first");
    end
    if (rd_gnt != 2'b00) rd_served_last = rd_gnt[1];
    if (wr_gnt != 2'b00) wr_served_last = wr_gnt[1];

    // COMMANDS AND READ DATA
    slot = t % 4;
    if (men !== want_men[(t + 3) % 4]) fail("men");
    if (want_men[(t + 3) % 4]) begin
      if (wen !== want_wen[(t + 3) % 4] || ren !== !want_wen[(t + 3) % 4]) fail("wen or ren");
      if (addr !== want_addr[(t + 3) % 4]) fail("addr");
      if (want_wen[(t + 3) % 4] && din !== want_din[(t + 3) % 4]) fail("din");
    end
    if (rd_valid !== want_valid[t % 4]) fail("rd_valid");
    want_valid[t % 4] = 2'b00;
    want_men[slot] = (rd_gnt != 0) || (wr_gnt != 0);
    want_wen[slot] = wr_gnt != 0;
    want_addr[slot] = (rd_gnt != 0) ? {rd_gnt[1], rd_row[rd_gnt[1]]} : {wr_gnt[1], wr_row[wr_gnt[1]]};
    want_din[slot] = wr_data[wr_gnt[1]];
    want_valid[(t + 3) % 4] = rd_gnt;

    // READERS
    for (int j = 0; j < 2; j++) begin
      if (rd_req[j] && rd_gnt[j]) begin
        reads++;
        if (t - rd_since[j] > longest_read) longest_read = t - rd_since[j];
        rd_req[j] <= 1'b0;
        rd_last_grant[j] = t;
      end else if (hold && rd_req[j]) begin
        rd_req[j] <= 1'b0;
        rd_next[j] = t + 1;
      end else if (!rd_req[j] && !hold && t + 1 >= rd_next[j]) begin
        rd_req[j] <= 1'b1;
        rd_row[j] <= 8'($urandom_range(0, 255));
        rd_since[j] = t + 1;
        // the next request comes at the pace limit or a little later
        rd_next[j] = t + 1 + reader_pace + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 6) : 0);
      end
    end

    // WRITERS
    for (int j = 0; j < 2; j++) begin
      if (wr_req[j] && wr_gnt[j]) begin
        writes++;
        if (t - wr_since[j] > longest_write) longest_write = t - wr_since[j];
        wr_req[j] <= 1'b0;
        wr_since[j] = -1;
      end
      strobe = next_strobe(j);
      in_history[j] = {in_history[j][1:0], strobe};
      in_count[j] += strobe;
      if (strobe) begin
        in_words[j]++;
        if (in_words[j] % 3 == 0) begin
          if (hold) begin
            wr_req[j] <= 1'b0;
          end else if (wr_req[j] && !wr_gnt[j]) begin
            fail($sformatf("writer %0d: a row completes before the last is granted", j));
          end else begin
            wr_req[j] <= 1'b1;
            wr_row[j] <= 8'(in_words[j] / 3);
            wr_data[j] <= {$urandom(), $urandom()};
            wr_since[j] = t + 1;
          end
        end
      end
      if (hold) begin
        wr_req[j] <= 1'b0;
      end
    end

    hold <= (hold_every > 0) && ((t + 1) % hold_every < 40);

    if (t >= cycles) begin
      $display("%0d reads, %0d writes in %0d cycles; longest read wait %0d, longest write wait %0d cycles",
               reads, writes, t, longest_read, longest_write);
      $display("%0d cycles with two read requests, %0d with two write requests and no read", read_contests,
               write_contests);
      if (reads == 0 || writes == 0) fail("no traffic");
      if (read_contests == 0 || write_contests == 0) fail("no two requests of one kind in one cycle");
      if (longest_read > 1) fail("a read waited more than 1 cycle");
      if (longest_write > 3) fail("a write waited more than 3 cycles");
      if (failures != 0) begin
        $fatal(1, "tb_bank_sched failed with %0d failures", failures);
      end
      $display("PASS");
      $finish;
    end
  endtask

  task automatic fail(string what);
    failures++;
    if (failures < 10) begin
      $display("FAIL cycle %0d: %s", t, what);
    end
  endtask

endmodule
