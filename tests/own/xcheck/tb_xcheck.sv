`timescale 1ns/1ps
// Four-state check that no control output of shorebird_xpt is unknown in or after reset.
module tb_xcheck;

  import xpt_pkg::*;

  // TIMING
  // The high phase is rounded to the 1 ps precision and the low phase takes the rest, so the period is exact.
  localparam real CLK_LOW_NS = 4.166;
  localparam real CLK_HIGH_NS = 4.167;
  localparam real REG_HALF_NS = 12.5;
  localparam real RESET_FALL_NS = 1.0;
  localparam real RESET_SETTLE_NS = 1.0;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES = 400;
  localparam int REF_CYCLES = 3000;
  localparam int TAIL_CYCLES = 200;
  localparam int LINE_WORDS = 64;
  localparam int FRAME_LINES = 16;
  localparam int ACK_TIMEOUT = 40;
  localparam int REPORT_LIMIT = 20;

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic [639:0] rx_data;
  logic [31:0]  rx_valid;
  logic [319:0] tx_data;
  logic [15:0]  tx_valid;
  logic         ref_word;
  logic         ref_line;
  logic         ref_frame;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  shorebird_xpt dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .ref_word(ref_word),
    .ref_line(ref_line),
    .ref_frame(ref_frame),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .reg_clk(reg_clk),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #(REG_HALF_NS);
      reg_clk = ~reg_clk;
    end
  end

  // CHECK STATE
  bit          window;            // control outputs must be known
  bit [15:0]   lane_seen;         // tx_valid of the lane was seen high
  string       phase;
  int          errors;
  int          samples;
  int          tx_data_samples;
  int          rdata_samples;
  int          valid_count [16];
  bit          shown;

  function automatic int first_unknown(input logic [319:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) return i;
    end
    return -1;
  endfunction

  // Internals are printed for diagnosis only; the decision rests on the ports.
  task automatic show_internals(input string why);
    $display("- internals (%s) at %0t ps, phase %s", why, $time, phase);
    $display("-   rst_core_n %b  rst_reg_n %b", dut.rst_core_n, dut.rst_reg_n);
    $display("-   tx_tick %b  pop_tick_early %b  word_tick %b  line_tick %b", dut.tx_tick, dut.pop_tick_early, dut.word_tick,
             dut.line_tick);
    $display("-   pop_line_num %h  pop_word_idx %h", dut.pop_line_num, dut.pop_word_idx);
    $display("-   reg_port host_state %b  req_pin %b  ack_sync %b  bus_state %b  bus_we %b  bus_re %b",
             dut.u_reg.host_state, dut.u_reg.req_pin, dut.u_reg.ack_sync, dut.u_reg.bus_state, dut.bus_we,
             dut.bus_re);
    $display("-   select %h", dut.select);
    $display("-   read_word[0] %h  xbar_word[0] %h", dut.read_word[0], dut.xbar_word[0]);
  endtask

  task automatic fail(input string name, input logic [319:0] value, input int width);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FAIL %0t ps phase %s: %s has %0d of %0d bits unknown, the first at bit %0d", $time, phase, name,
               count_unknown(value, width), width, first_unknown(value, width));
    end
    if (!shown) begin
      shown = 1'b1;
      show_internals("first failure");
    end
  endtask

  // The outputs are checked at every change and at the falling edge of their clock.
  task automatic check_control();
    if (!window) return;
    samples++;
    if (^tx_valid === 1'bx) fail("tx_valid", 320'(tx_valid), 16);
    if (^scan_out === 1'bx) fail("scan_out", 320'(scan_out), 16);
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack", 320'(reg_ack), 1);
  endtask

  // tx_data has no reset and is loaded in tx_valid cycles only; a lane's word is checked from its first tx_valid.
  task automatic check_tx_data();
    if (!window) return;
    for (int k = 0; k < 16; k++) begin
      if (lane_seen[k]) begin
        tx_data_samples++;
        if (^tx_data[20*k +: 20] === 1'bx) fail($sformatf("tx_data[%0d:%0d]", 20*k+19, 20*k),
                                                320'(tx_data[20*k +: 20]), 20);
      end
    end
  endtask

  // reg_rdata is valid while reg_ack is high.
  task automatic check_rdata();
    if (!window || reg_ack !== 1'b1) return;
    rdata_samples++;
    if (^reg_rdata === 1'bx) fail("reg_rdata", 320'(reg_rdata), 32);
  endtask

  always @(tx_valid or scan_out or reg_ack) begin
    check_control();
  end

  always @(tx_data) begin
    check_tx_data();
  end

  always @(reg_rdata) begin
    check_rdata();
  end

  always @(negedge clk) begin
    check_control();
    for (int k = 0; k < 16; k++) begin
      if (window && tx_valid[k] === 1'b1) begin
        lane_seen[k] = 1'b1;
        valid_count[k]++;
      end
    end
    check_tx_data();
  end

  always @(negedge reg_clk) begin
    check_control();
    check_rdata();
  end

  // REFERENCE STROBES
  // ref_word follows the input cadence, 99 words in 160 cycles; ref_line marks word 0 of each line.
  bit ref_run;
  int ref_phase;
  int ref_word_num;
  int ref_line_num;

  always @(negedge clk) begin
    ref_word <= 1'b0;
    ref_line <= 1'b0;
    ref_frame <= 1'b0;
    if (ref_run) begin
      ref_phase = ref_phase + 99;
      if (ref_phase >= 160) begin
        ref_phase = ref_phase - 160;
        ref_word <= 1'b1;
        if (ref_word_num == 0) begin
          ref_line <= 1'b1;
          ref_frame <= (ref_line_num % FRAME_LINES) == 0;
        end
        ref_word_num = ref_word_num + 1;
        if (ref_word_num == LINE_WORDS) begin
          ref_word_num = 0;
          ref_line_num = ref_line_num + 1;
        end
      end
    end
  end

  // SEQUENCE
  real request_ns;
  real ack_rise_ns;

  always @(posedge reg_ack) begin
    ack_rise_ns = $realtime;
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic read_id();
    int waited;
    @(negedge reg_clk);
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    request_ns = $realtime;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("FAIL %0t ps: no reg_ack within %0d reg_clk cycles of reg_req", $time, ACK_TIMEOUT);
    end
    $display("- ID read: reg_ack rose %0.2f reg_clk periods after the edge that first sampled reg_req, reg_rdata %h",
             (ack_rise_ns - request_ns - REG_HALF_NS) / (2.0 * REG_HALF_NS), reg_rdata);
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      errors++;
      $display("FAIL %0t ps: reg_ack still high %0d reg_clk cycles after reg_req fell", $time, ACK_TIMEOUT);
    end
  endtask

  initial begin
    phase = "power-up";
    rst_n = 1'b1;
    rx_data = '0;
    rx_valid = '0;
    ref_word = 1'b0;
    ref_line = 1'b0;
    ref_frame = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // The reset asserts asynchronously, so the window opens before the first clock edge.
    #(RESET_FALL_NS);
    rst_n = 1'b0;
    #(RESET_SETTLE_NS);
    phase = "reset";
    window = 1'b1;
    check_control();
    wait_clk(RESET_CYCLES);

    phase = "idle";
    rst_n = 1'b1;
    wait_clk(IDLE_CYCLES);
    $display("- tx_data before the first tx_valid: %0d of 320 bits unknown, not checked", count_unknown(tx_data, 320));

    phase = "reference";
    ref_run = 1'b1;
    wait_clk(REF_CYCLES);
    ref_run = 1'b0;

    phase = "register";
    read_id();
    wait_clk(TAIL_CYCLES);

    show_internals("end");
    for (int k = 0; k < 16; k++) begin
      if (valid_count[k] == 0) begin
        errors++;
        $display("FAIL: tx_valid[%0d] never high, tx_data[%0d] not checked", k, k);
      end
    end
    if (samples == 0 || tx_data_samples == 0 || rdata_samples == 0) begin
      errors++;
      $display("FAIL: a check made no sample");
    end
    $display("- %0d control samples, %0d tx_data lane samples, %0d reg_rdata samples, %0d tx_valid pulses on lane 0",
             samples, tx_data_samples, rdata_samples, valid_count[0]);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", errors);
    end
    $finish;
  end

  function automatic int count_unknown(input logic [319:0] value, input int width);
    int n;
    n = 0;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) n++;
    end
    return n;
  endfunction

endmodule
