`timescale 1ns / 1ps
// Memory BIST of a gate-level netlist of shorebird_xpt, with the kit's SRAM model in every bank.
// The bench resets the slice, reads ID, starts BIST by a write of 1 to BIST_CTRL, polls BIST_CTRL until done
// and reads BIST_FAIL. bist_kit_monitor watches the BIST port of each of the 16 macros. The run passes when
// BIST_CTRL reads done and pass and BIST_FAIL reads 0, and when at every macro BIST made 5,120 writes and 5,120
// reads in 10,240 consecutive cycles, each with the kind, address and data of March C- with the solid and the
// checkerboard background, with the cycle counts of doc/interface.rst around A_BIST_EN, no unknown value and
// no read that differs from the written data. No traffic runs. The last BIST_KIT line is BIST_KIT PASS or
// BIST_KIT FAIL.
//
// Plusargs: +timeout_cycles=N (core cycles from the start write to done, default 20,000);
// +stuck_bank=B +stuck_addr=A +stuck_bit=N +stuck_value=V hold bit N of word A of bank B's model array at V
// (a stuck-at cell), written by the bench at every falling clock edge.
module tb_bist_kit;

  import xpt_pkg::*;

  localparam real CLK_LOW_NS = 4.166;
  localparam real CLK_HIGH_NS = 4.167;
  localparam real REG_HALF_NS = 12.5;
  localparam int RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 20;
  localparam int POLL_CYCLES = 500;
  localparam int ACK_TIMEOUT = 40;
  // March C- of doc/interface.rst: 10 operations on each of 512 addresses, solid and checkerboard.
  localparam int MARCH_OPS = 10240;
  localparam int MARCH_WRITES = 5120;
  localparam int MARCH_READS = 5120;
  localparam int EN_TO_FIRST_OP = 2;   // A_BIST_EN rises at w + 5, the first operation is at w + 7
  localparam int LAST_OP_TO_EN = 3;    // the last operation is at w + 10,246, A_BIST_EN falls at w + 10,249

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
  // The core cycle number counts falling edges, so it is stable at every rising edge of the clock tree.
  int cycle;

  initial begin
    clk = 1'b0;
    cycle = 0;
    forever begin
      #(CLK_LOW_NS);
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
      cycle++;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #(REG_HALF_NS);
      reg_clk = ~reg_clk;
    end
  end

  // MACRO MONITORS
  logic armed;

`define BIST_KIT_MONITOR(b, macro) \
  bist_kit_monitor #(.BANK(b)) u_monitor_``b ( \
    .armed(armed), \
    .cycle(cycle), \
    .clk_pin(macro .A_BIST_CLK), \
    .bist_en(macro .A_BIST_EN), \
    .bist_men(macro .A_BIST_MEN), \
    .bist_wen(macro .A_BIST_WEN), \
    .bist_ren(macro .A_BIST_REN), \
    .bist_addr(macro .A_BIST_ADDR), \
    .bist_din(macro .A_BIST_DIN), \
    .bist_bm(macro .A_BIST_BM), \
    .dout(macro .A_DOUT) \
  );

  `BIST_KIT_MONITOR(0, dut.\g_slice[0].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(1, dut.\g_slice[1].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(2, dut.\g_slice[2].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(3, dut.\g_slice[3].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(4, dut.\g_slice[4].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(5, dut.\g_slice[5].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(6, dut.\g_slice[6].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(7, dut.\g_slice[7].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(8, dut.\g_slice[8].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(9, dut.\g_slice[9].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(10, dut.\g_slice[10].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(11, dut.\g_slice[11].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(12, dut.\g_slice[12].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(13, dut.\g_slice[13].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(14, dut.\g_slice[14].u_slice.u_bank.u_macro )
  `BIST_KIT_MONITOR(15, dut.\g_slice[15].u_slice.u_bank.u_macro )

  // STUCK-AT CELL
  int   stuck_bank;
  int   stuck_addr;
  int   stuck_bit;
  logic stuck_value;

`define BIST_KIT_STUCK(b, macro) \
      b: macro .i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;

  always @(negedge clk) begin
    if (stuck_bank >= 0) begin
      case (stuck_bank)
        `BIST_KIT_STUCK(0, dut.\g_slice[0].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(1, dut.\g_slice[1].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(2, dut.\g_slice[2].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(3, dut.\g_slice[3].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(4, dut.\g_slice[4].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(5, dut.\g_slice[5].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(6, dut.\g_slice[6].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(7, dut.\g_slice[7].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(8, dut.\g_slice[8].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(9, dut.\g_slice[9].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(10, dut.\g_slice[10].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(11, dut.\g_slice[11].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(12, dut.\g_slice[12].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(13, dut.\g_slice[13].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(14, dut.\g_slice[14].u_slice.u_bank.u_macro )
        `BIST_KIT_STUCK(15, dut.\g_slice[15].u_slice.u_bank.u_macro )
        default: ;
      endcase
    end
  end

  // CHECKS
  int errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= 60) $display("FAIL: %s", text);
  endtask

  // REGISTER PORT
  // Four-phase handshake of doc/specification.rst: request with address and data held, acknowledge with data,
  // request falls, acknowledge falls.
  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    value = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("time-out: no reg_ack within %0d reg_clk cycles of the request to %03h", ACK_TIMEOUT,
                     address));
    end else if (^reg_rdata === 1'bx) begin
      fail($sformatf("reg_rdata %h of %03h has unknown bits", reg_rdata, address));
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fail($sformatf("time-out: reg_ack still high after the request to %03h fell", address));
  endtask

  // SEQUENCE
  int          timeout_cycles;
  int          start_cycle;
  int          done_cycle;
  logic [31:0] id;
  logic [31:0] ctrl;
  logic [31:0] fail_bits;
  logic [31:0] ignored;
  bit          done;

  initial begin
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) timeout_cycles = 20000;
    if (!$value$plusargs("stuck_bank=%d", stuck_bank)) stuck_bank = -1;
    if (!$value$plusargs("stuck_addr=%d", stuck_addr)) stuck_addr = 0;
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) stuck_bit = 0;
    if (!$value$plusargs("stuck_value=%d", stuck_value)) stuck_value = 1'b0;
    if (stuck_bank >= 0) begin
      $display("- stuck-at cell: bank %0d, word %0d, bit %0d, value %0d", stuck_bank, stuck_addr, stuck_bit,
               stuck_value);
    end
    armed = 1'b0;
    errors = 0;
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

    // RESET
    // rst_n falls before the first clock edge and resets every flop at once.
    #1.0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    armed = 1'b1;

    // REGISTERS BEFORE THE RUN
    access(1'b0, ADDR_ID, '0, id);
    if (id !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", id, ID_VALUE));
    access(1'b0, ADDR_BIST_CTRL, '0, ctrl);
    if (ctrl !== 32'd0) fail($sformatf("BIST_CTRL reads %h before the run, expected 0", ctrl));

    // START
    start_cycle = cycle;
    access(1'b1, ADDR_BIST_CTRL, 32'd1, ignored);
    access(1'b0, ADDR_BIST_CTRL, '0, ctrl);
    if (ctrl !== 32'd1) fail($sformatf("BIST_CTRL reads %h after the start, expected 1 (busy)", ctrl));

    // POLL
    done = 1'b0;
    while (!done && cycle - start_cycle < timeout_cycles) begin
      repeat (POLL_CYCLES) @(negedge clk);
      access(1'b0, ADDR_BIST_CTRL, '0, ctrl);
      done = ctrl[1] === 1'b1;
    end
    done_cycle = cycle;
    if (!done) begin
      fail($sformatf("time-out: BIST_CTRL not done %0d cycles after the start (reads %h)", cycle - start_cycle,
                     ctrl));
    end
    access(1'b0, ADDR_BIST_FAIL, '0, fail_bits);
    repeat (10) @(negedge clk);
    report();
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (armed === 1'b1);
    #((real'(timeout_cycles) + 5000.0) * (CLK_LOW_NS + CLK_HIGH_NS));
    fail("time-out: watchdog, the sequence did not end");
    $display("BIST_KIT FAIL");
    $finish;
  end

  // REPORT
  int writes [16];
  int reads [16];
  int unknowns [16];
  int mismatches [16];
  int en_rises [16];
  int en_falls [16];
  int en_rise_cycle [16];
  int en_fall_cycle [16];
  int first_op_cycle [16];
  int last_op_cycle [16];
  int mismatch_addr [16];
  int mismatch_bit [16];
  int sequence_errors [16];
  int first_sequence_op [16];

`define BIST_KIT_READ(b) \
    writes[b] = u_monitor_``b.writes; \
    reads[b] = u_monitor_``b.reads; \
    unknowns[b] = u_monitor_``b.unknowns; \
    mismatches[b] = u_monitor_``b.mismatches; \
    en_rises[b] = u_monitor_``b.en_rises; \
    en_falls[b] = u_monitor_``b.en_falls; \
    en_rise_cycle[b] = u_monitor_``b.en_rise_cycle; \
    en_fall_cycle[b] = u_monitor_``b.en_fall_cycle; \
    first_op_cycle[b] = u_monitor_``b.first_op_cycle; \
    last_op_cycle[b] = u_monitor_``b.last_op_cycle; \
    mismatch_addr[b] = u_monitor_``b.first_mismatch_addr; \
    mismatch_bit[b] = u_monitor_``b.first_mismatch_bit; \
    sequence_errors[b] = u_monitor_``b.sequence_errors; \
    first_sequence_op[b] = u_monitor_``b.first_sequence_op;

  task automatic report();
    string failed_banks;
    `BIST_KIT_READ(0)
    `BIST_KIT_READ(1)
    `BIST_KIT_READ(2)
    `BIST_KIT_READ(3)
    `BIST_KIT_READ(4)
    `BIST_KIT_READ(5)
    `BIST_KIT_READ(6)
    `BIST_KIT_READ(7)
    `BIST_KIT_READ(8)
    `BIST_KIT_READ(9)
    `BIST_KIT_READ(10)
    `BIST_KIT_READ(11)
    `BIST_KIT_READ(12)
    `BIST_KIT_READ(13)
    `BIST_KIT_READ(14)
    `BIST_KIT_READ(15)

    $display("- ID %h; BIST_CTRL %h (busy %b, done %b, pass %b); BIST_FAIL %h", id, ctrl, ctrl[0], ctrl[1],
             ctrl[2], fail_bits);
    $display("- start write requested in cycle %0d; done read in cycle %0d", start_cycle, done_cycle);
    $display("- bank  A_BIST_EN high  first op  last op    ops  writes  reads  not March C-  unknown  mismatch  BIST_FAIL");
    failed_banks = "";
    for (int b = 0; b < 16; b++) begin
      $display("- %4d  %6d-%-6d  %8d  %7d  %5d  %6d  %5d  %12d  %7d  %8d  %s", b, en_rise_cycle[b],
               en_fall_cycle[b], first_op_cycle[b], last_op_cycle[b], writes[b] + reads[b], writes[b], reads[b],
               sequence_errors[b], unknowns[b], mismatches[b],
               fail_bits[b] === 1'b0 ? "pass" : fail_bits[b] === 1'b1 ? "failed" : "unknown");
      if (fail_bits[b] !== 1'b0) failed_banks = {failed_banks, $sformatf(" %0d", b)};
      if (mismatches[b] != 0) begin
        $display("-       bank %0d: first read that differs from the written data: word %0d, bit %0d", b,
                 mismatch_addr[b], mismatch_bit[b]);
      end
    end
    if (failed_banks == "") failed_banks = " none";
    $display("- banks failed by BIST_FAIL:%s", failed_banks);

    // RESULT BITS
    if (ctrl[1] !== 1'b1) fail("BIST_CTRL: not done");
    if (ctrl[0] !== 1'b0) fail("BIST_CTRL: still busy");
    if (ctrl[2] !== 1'b1) fail("BIST_CTRL: no pass");
    if (ctrl[31:3] !== '0) fail($sformatf("BIST_CTRL: bits 31:3 read %h", ctrl[31:3]));
    if (fail_bits[31:16] !== '0) fail($sformatf("BIST_FAIL: bits 31:16 read %h", fail_bits[31:16]));
    for (int b = 0; b < 16; b++) begin
      if (fail_bits[b] !== 1'b0) fail($sformatf("bank %0d: BIST_FAIL bit reads %b", b, fail_bits[b]));
    end

    // EVERY MACRO RAN
    for (int b = 0; b < 16; b++) begin
      if (en_rises[b] != 1 || en_falls[b] != 1) begin
        fail($sformatf("bank %0d: A_BIST_EN rose %0d and fell %0d times, expected once each", b, en_rises[b],
                       en_falls[b]));
      end
      if (writes[b] != MARCH_WRITES || reads[b] != MARCH_READS) begin
        fail($sformatf("bank %0d: %0d writes and %0d reads, expected %0d and %0d", b, writes[b], reads[b],
                       MARCH_WRITES, MARCH_READS));
      end
      if (last_op_cycle[b] - first_op_cycle[b] + 1 != MARCH_OPS) begin
        fail($sformatf("bank %0d: operations from cycle %0d to %0d, expected %0d consecutive cycles", b,
                       first_op_cycle[b], last_op_cycle[b], MARCH_OPS));
      end
      if (first_op_cycle[b] - en_rise_cycle[b] != EN_TO_FIRST_OP) begin
        fail($sformatf("bank %0d: first operation %0d cycles after A_BIST_EN rose, expected %0d", b,
                       first_op_cycle[b] - en_rise_cycle[b], EN_TO_FIRST_OP));
      end
      if (en_fall_cycle[b] - last_op_cycle[b] != LAST_OP_TO_EN) begin
        fail($sformatf("bank %0d: A_BIST_EN fell %0d cycles after the last operation, expected %0d", b,
                       en_fall_cycle[b] - last_op_cycle[b], LAST_OP_TO_EN));
      end
      if (en_rise_cycle[b] != en_rise_cycle[0]) begin
        fail($sformatf("bank %0d: A_BIST_EN rose in cycle %0d, bank 0 in cycle %0d", b, en_rise_cycle[b],
                       en_rise_cycle[0]));
      end
      if (unknowns[b] != 0) fail($sformatf("bank %0d: %0d unknown values at the BIST port or in read data", b,
                                           unknowns[b]));
      if (mismatches[b] != 0) fail($sformatf("bank %0d: %0d reads differ from the written data", b,
                                             mismatches[b]));
      if (sequence_errors[b] != 0) fail($sformatf("bank %0d: %0d accesses differ from March C-, the first is access %0d",
                                                  b, sequence_errors[b], first_sequence_op[b]));
    end
    $display("- %0d checks failed", errors);
    if (errors == 0) begin
      $display("BIST_KIT PASS");
    end else begin
      $display("BIST_KIT FAIL");
    end
  endtask

endmodule
