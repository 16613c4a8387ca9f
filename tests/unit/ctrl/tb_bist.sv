module tb_bist;

  import xpt_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int OPS = 2 * 10 * 512;        // March C- operations per bank and run

  // Cycles of a run at the macro pins, counted from the cycle of the start write
  localparam int LAST_ACCESS = 2;           // latest scheduler access before the run
  localparam int ENABLE_RISE = 5;
  localparam int MARCH_FIRST = 7;
  localparam int MARCH_LAST = MARCH_FIRST + OPS - 1;
  localparam int ENABLE_FALL = OPS + 9;
  localparam int CLEAR = OPS + 10;          // records_clear at the controller
  localparam int HOLD_FALL = OPS + 11;      // hold low at the controller, BIST_CTRL reads done
  localparam int FIRST_ACCESS = OPS + 13;   // earliest access after the run of the stand-in, which needs no request

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;

  logic              bus_we = 1'b0;
  logic              bus_re = 1'b0;
  logic [9:0]        bus_addr = '0;
  logic [31:0]       bus_wdata = '0;
  logic [31:0]       bus_rdata;

  logic              hold;
  logic              records_clear;
  logic              cmd_bist_en;
  logic              cmd_men;
  logic              cmd_wen;
  logic              cmd_ren;
  logic [8:0]        cmd_addr;
  logic              cmd_invert;
  logic              cmd_checker;
  logic              cmd_clear;
  logic [15:0]       bank_fail;

  logic [15:0]       men;
  logic [15:0]       wen;
  logic [15:0]       ren;
  logic [15:0][8:0]  addr;
  logic [15:0][63:0] din;
  logic [15:0]       bist_en;
  logic [15:0]       bist_men;
  logic [15:0]       bist_wen;
  logic [15:0]       bist_ren;
  logic [15:0][8:0]  bist_addr;
  logic [15:0][63:0] bist_din;
  logic [15:0][63:0] dout_q;

  bit                traffic_on = 1'b0;
  bit                ignore_hold = 1'b0;

  always #4.1665 clk = ~clk;

  mbist_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .bus_we(bus_we),
    .bus_re(bus_re),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata),
    .hold(hold),
    .records_clear(records_clear),
    .cmd_bist_en(cmd_bist_en),
    .cmd_men(cmd_men),
    .cmd_wen(cmd_wen),
    .cmd_ren(cmd_ren),
    .cmd_addr(cmd_addr),
    .cmd_invert(cmd_invert),
    .cmd_checker(cmd_checker),
    .cmd_clear(cmd_clear),
    .bank_fail(bank_fail)
  );

  for (genvar b = 0; b < 16; b++) begin : g_bank
    // Bank slice stand-in. The slice registers hold once, as bank_slice does, and its scheduler grants in 82.5% of
    // the cycles in which that copy is low. A grant loads the command registers.
    logic hold_slice;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_slice <= 1'b0;
      end else begin
        hold_slice <= hold;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men[b] <= 1'b0;
        wen[b] <= 1'b0;
        ren[b] <= 1'b0;
      end else begin
        logic grant;
        logic write;
        grant = traffic_on && (!hold_slice || ignore_hold) && ($urandom_range(0, 999) < 825);
        write = 1'($urandom_range(0, 1));
        men[b] <= grant;
        wen[b] <= grant && write;
        ren[b] <= grant && !write;
        addr[b] <= 9'($urandom);
        din[b] <= {$urandom, $urandom};
      end
    end

    sram_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .men(men[b]),
      .wen(wen[b]),
      .ren(ren[b]),
      .addr(addr[b]),
      .din(din[b]),
      .bist_en(bist_en[b]),
      .bist_men(bist_men[b]),
      .bist_wen(bist_wen[b]),
      .bist_ren(bist_ren[b]),
      .bist_addr(bist_addr[b]),
      .bist_din(bist_din[b]),
      .dout_q(dout_q[b])
    );

    mbist_cmp u_cmp (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .cmd_bist_en(cmd_bist_en),
      .cmd_men(cmd_men),
      .cmd_wen(cmd_wen),
      .cmd_ren(cmd_ren),
      .cmd_addr(cmd_addr),
      .cmd_invert(cmd_invert),
      .cmd_checker(cmd_checker),
      .cmd_clear(cmd_clear),
      .bist_en(bist_en[b]),
      .bist_men(bist_men[b]),
      .bist_wen(bist_wen[b]),
      .bist_ren(bist_ren[b]),
      .bist_addr(bist_addr[b]),
      .bist_din(bist_din[b]),
      .dout_q(dout_q[b]),
      .fail(bank_fail[b])
    );
  end

  // MARCH C- REFERENCE
  //   up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0); solid, then checkerboard
  bit          ref_write [OPS];
  int          ref_addr [OPS];
  bit          ref_invert [OPS];
  bit          ref_checker [OPS];

  function automatic logic [63:0] pattern(bit checkerboard, int address, bit invert);
    logic [63:0] value;
    for (int k = 0; k < 64; k++) begin
      value[k] = invert ^ (checkerboard & ((k % 2) != (address % 2)));
    end
    return value;
  endfunction

  int          ref_count = 0;

  task automatic add_reference(bit write, int address, bit invert, bit checkerboard);
    ref_write[ref_count] = write;
    ref_addr[ref_count] = address;
    ref_invert[ref_count] = invert;
    ref_checker[ref_count] = checkerboard;
    ref_count++;
  endtask

  initial begin
    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        for (int i = 0; i < 512; i++) begin
          int a;
          bit ones;
          a = (element == 3 || element == 4) ? 511 - i : i;
          ones = (element == 2 || element == 4);
          if (element == 0) begin
            add_reference(1'b1, a, 1'b0, background[0]);
          end else if (element == 5) begin
            add_reference(1'b0, a, 1'b0, background[0]);
          end else begin
            add_reference(1'b0, a, ones, background[0]);
            add_reference(1'b1, a, ~ones, background[0]);
          end
        end
      end
    end
  end

  // MONITOR AND BUS DRIVER
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;
  bit          access_history [16][4];    // accesses at the pins in cycles t-3 .. t
  bit          bist_en_before [16];
  int          after_change [16];         // cycles since the last A_BIST_EN change, to check t+1
  int          changes = 0;
  int          op_count [16];
  int          last_op_cycle [16];
  logic [63:0] shadow [16][512];
  bit          known [16][512];
  bit          read_due [16][3];
  logic [63:0] read_value [16][3];
  int          functional_reads = 0;
  int          bist_reads_checked = 0;

  int          start_cycle = -1;
  int          hold_rise = -1;
  int          hold_fall = -1;
  int          clear_count = 0;
  int          clear_cycle = -1;
  bit          hold_before = 1'b0;

  bit          op_write [$];
  int          op_address [$];
  int          op_value [$];
  int          op_want [$];
  string       op_what [$];
  bit          read_pending = 1'b0;
  int          read_want = -1;
  string       read_what;
  bit          direct_compare = 1'b1;
  int          fail_bank = -1;

  initial begin
    for (int b = 0; b < 16; b++) begin
      after_change[b] = 1;
    end
  end

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      int t;
      bit access;
      t = cycle;

      // BUS
      bus_we = 1'b0;
      bus_re = 1'b0;
      if (read_pending) begin
        checks++;
        if (int'(bus_rdata) != read_want) begin
          fail($sformatf("%s reads 0x%0h, expected 0x%0h", read_what, bus_rdata, read_want));
        end
        read_pending = 1'b0;
      end else if (op_write.size() > 0) begin
        bus_addr = 10'(op_address[0]);
        bus_wdata = 32'(op_value[0]);
        if (op_write[0]) begin
          bus_we = 1'b1;
          if (op_address[0] == int'(ADDR_BIST_CTRL) && op_value[0][0] && !hold) begin
            start_cycle = t;
          end
        end else begin
          bus_re = 1'b1;
          read_pending = 1'b1;
          read_want = op_want[0];
          read_what = op_what[0];
        end
        void'(op_write.pop_front());
        void'(op_address.pop_front());
        void'(op_value.pop_front());
        void'(op_want.pop_front());
        void'(op_what.pop_front());
      end

      // HOLD AND RECORDS CLEAR
      if (hold && !hold_before) begin
        hold_rise = t;
      end
      if (!hold && hold_before) begin
        hold_fall = t;
      end
      hold_before = hold;
      if (records_clear) begin
        clear_count++;
        clear_cycle = t;
        if (!hold) begin
          fail("records_clear outside hold");
        end
      end

      for (int b = 0; b < 16; b++) begin
        // ACCESS RULE AT THE PINS
        // Two idle cycles before an A_BIST_EN change, none in its cycle and none in the next.
        access = men[b] | bist_men[b];
        for (int i = 0; i < 3; i++) begin
          access_history[b][i] = access_history[b][i + 1];
        end
        access_history[b][3] = access;
        if (bist_en[b] != bist_en_before[b]) begin
          changes++;
          if (b == 0) begin
            $display("bank 0: A_BIST_EN %0d from cycle %0d, last March operation in cycle %0d", bist_en[b], t,
                     last_op_cycle[b]);
          end
          after_change[b] = 0;
          if (access_history[b][1] || access_history[b][2] || access_history[b][3]) begin
            fail($sformatf("bank %0d: access within two cycles before or in the cycle of an A_BIST_EN change", b));
          end
          if (t != start_cycle + (bist_en[b] ? ENABLE_RISE : ENABLE_FALL)) begin
            fail($sformatf("bank %0d: A_BIST_EN %0d in cycle w + %0d, expected w + %0d", b, bist_en[b],
                           t - start_cycle, bist_en[b] ? ENABLE_RISE : ENABLE_FALL));
          end
          if (bist_en[b]) begin
            op_count[b] = 0;
            for (int a = 0; a < 512; a++) begin
              known[b][a] = 1'b0;
            end
          end else if (op_count[b] != OPS) begin
            fail($sformatf("bank %0d: %0d March operations, expected %0d", b, op_count[b], OPS));
          end
        end else if (after_change[b] == 0) begin
          after_change[b] = 1;
          if (access) begin
            fail($sformatf("bank %0d: access in the cycle after an A_BIST_EN change", b));
          end
        end
        bist_en_before[b] = bist_en[b];
        if (!bist_en[b] && bist_men[b]) begin
          fail($sformatf("bank %0d: BIST access without A_BIST_EN", b));
        end
        if (bist_en[b] && men[b]) begin
          fail($sformatf("bank %0d: functional access during BIST", b));
        end
        if (start_cycle >= 0 && men[b] && t > start_cycle + LAST_ACCESS && t < start_cycle + FIRST_ACCESS) begin
          fail($sformatf("bank %0d: scheduler access in cycle w + %0d of a run", b, t - start_cycle));
        end

        // MARCH SEQUENCE AT THE PINS
        if (bist_en[b] && bist_men[b]) begin
          int n;
          logic [63:0] data;
          n = op_count[b];
          checks++;
          if (n >= OPS) begin
            fail($sformatf("bank %0d: March operation beyond the last", b));
          end else begin
            data = pattern(ref_checker[n], ref_addr[n], ref_invert[n]);
            if (bist_wen[b] != ref_write[n] || bist_ren[b] == ref_write[n] || int'(bist_addr[b]) != ref_addr[n]
                || bist_din[b] != data) begin
              fail($sformatf("bank %0d op %0d: wen %0d ren %0d addr %0d din %h, expected %s addr %0d data %h", b, n,
                             bist_wen[b], bist_ren[b], bist_addr[b], bist_din[b], ref_write[n] ? "write" : "read",
                             ref_addr[n], data));
            end
            if (n > 0 && last_op_cycle[b] != t - 1) begin
              fail($sformatf("bank %0d: gap before March operation %0d", b, n));
            end
            if (!ref_write[n] && direct_compare) begin
              read_due[b][2] = 1'b1;
              read_value[b][2] = data;
            end
          end
          if (b == 0 && n == 0) begin
            $display("bank 0: first March operation in cycle %0d", t);
          end
          if ((n == 0 && t != start_cycle + MARCH_FIRST) || (n == OPS - 1 && t != start_cycle + MARCH_LAST)) begin
            fail($sformatf("bank %0d: March operation %0d in cycle w + %0d", b, n, t - start_cycle));
          end
          op_count[b]++;
          last_op_cycle[b] = t;
        end

        // FUNCTIONAL TRAFFIC
        if (!bist_en[b] && men[b] && wen[b]) begin
          shadow[b][addr[b]] = din[b];
          known[b][addr[b]] = 1'b1;
        end
        if (!bist_en[b] && men[b] && ren[b] && !wen[b] && known[b][addr[b]] && b != fail_bank) begin
          read_due[b][2] = 1'b1;
          read_value[b][2] = shadow[b][addr[b]];
          functional_reads++;
        end

        // A read at the pins in cycle p is in dout_q in cycle p + 2.
        if (read_due[b][0]) begin
          checks++;
          bist_reads_checked++;
          if (dout_q[b] != read_value[b][0]) begin
            fail($sformatf("bank %0d: dout_q %h, expected %h", b, dout_q[b], read_value[b][0]));
          end
        end
        read_due[b][0] = read_due[b][1];
        read_value[b][0] = read_value[b][1];
        read_due[b][1] = read_due[b][2];
        read_value[b][1] = read_value[b][2];
        read_due[b][2] = 1'b0;
      end
      cycle++;
    end
  end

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

  // One BIST run under traffic, with a second start write while it runs.
  task automatic bist_run(int run, int fail_mask);
    int run_cycles;
    int hold_cycles;
    hold_fall = -1;
    clear_count = 0;
    queue_write(int'(ADDR_BIST_CTRL), 1);
    wait_queue();
    repeat (1000) @(negedge clk);
    queue_read(int'(ADDR_BIST_CTRL), 1, "BIST_CTRL while running");
    queue_write(int'(ADDR_BIST_CTRL), 1);
    queue_write(int'(ADDR_BIST_CTRL), 0);
    wait_queue();
    while (hold_fall < 0) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    run_cycles = hold_fall - start_cycle;
    hold_cycles = hold_fall - hold_rise;
    $display("run %0d: start write in cycle %0d, hold from %0d to %0d: %0d cycles from the write to hold low", run,
             start_cycle, hold_rise, hold_fall, run_cycles);
    if (hold_rise != start_cycle + 1) begin
      fail("hold does not rise in the cycle after the start write");
    end
    if (clear_count != 1 || clear_cycle != start_cycle + CLEAR) begin
      fail($sformatf("records_clear pulsed %0d times, last in cycle w + %0d", clear_count, clear_cycle - start_cycle));
    end
    if (run_cycles != HOLD_FALL || hold_cycles != HOLD_FALL - 1) begin
      fail($sformatf("hold high for %0d cycles, falling in cycle w + %0d, expected w + %0d", hold_cycles, run_cycles,
                     HOLD_FALL));
    end
    queue_read(int'(ADDR_BIST_CTRL), (fail_mask == 0) ? 6 : 2, "BIST_CTRL after the run");
    queue_read(int'(ADDR_BIST_FAIL), fail_mask, "BIST_FAIL after the run");
    queue_read(int'(ADDR_BIST_CTRL) + 2, 0, "unmapped address next to BIST_FAIL");
    wait_queue();
  endtask

  initial begin
    int fail_runs;
    fail_runs = 2;
    void'($value$plusargs("expect_fail_bank=%d", fail_bank));
    void'($value$plusargs("expect_fail_runs=%d", fail_runs));
    ignore_hold = $test$plusargs("break_traffic");
    direct_compare = (fail_bank < 0) && !$test$plusargs("no_direct_compare");
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    queue_read(int'(ADDR_BIST_CTRL), 0, "BIST_CTRL after reset");
    queue_read(int'(ADDR_BIST_FAIL), 0, "BIST_FAIL after reset");
    wait_queue();
    traffic_on = 1'b1;
    repeat (500) @(negedge clk);

    bist_run(1, (fail_bank >= 0 && fail_runs >= 1) ? (1 << fail_bank) : 0);
    repeat (500) @(negedge clk);
    bist_run(2, (fail_bank >= 0 && fail_runs >= 2) ? (1 << fail_bank) : 0);
    repeat (500) @(negedge clk);

    $display("%0d checks, %0d A_BIST_EN changes, %0d reads compared at dout_q, %0d of them functional", checks,
             changes, bist_reads_checked, functional_reads);
    if (errors == 0 && changes == 4 * 16 && functional_reads > 1000) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL: %0d errors", errors);
      $fatal(1, "BIST bench failed");
    end
    $finish;
  end

endmodule
