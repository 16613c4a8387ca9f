`timescale 1ns / 1ps
// Watches the BIST port of one SRAM macro of the netlist and checks every BIST access.
// At each rising edge of the macro's clock pin it takes the access as the kit's model does: with A_BIST_EN
// high, A_BIST_MEN and A_BIST_WEN write A_BIST_DIN under A_BIST_BM, else A_BIST_MEN and A_BIST_REN read.
// A copy of the written words gives the expected read data, which is compared with A_DOUT at the next
// falling edge. Each access is also compared with March C- as doc/interface.rst gives it: up (w0), up (r0, w1),
// up (r1, w0), down (r0, w1), down (r1, w0), up (r0) over 512 addresses, first with the solid background (0 data
// all zeros) and then with the checkerboard (bit n of address a is (n + a) modulo 2), 1 data the inverse.
// The counts and cycle numbers are read by tb_bist_kit.
module bist_kit_monitor #(
  parameter int BANK = 0
) (
  input logic        armed,       // reset is over: the enable must be known
  input int          cycle,       // core clock cycle number of the bench
  input logic        clk_pin,     // A_BIST_CLK
  input logic        bist_en,
  input logic        bist_men,
  input logic        bist_wen,
  input logic        bist_ren,
  input logic [8:0]  bist_addr,
  input logic [63:0] bist_din,
  input logic [63:0] bist_bm,
  input logic [63:0] dout
);

  logic [63:0] shadow [512];
  logic [63:0] expected;
  logic        read_pending;
  logic        en_before;
  int          read_addr;
  int          writes;
  int          reads;
  int          unknowns;            // unknown enable, command, address, data or mask, or unknown read data
  int          mismatches;          // read data that differ from the copy
  int          en_rises;
  int          en_falls;
  int          en_rise_cycle;
  int          en_fall_cycle;
  int          first_op_cycle;
  int          last_op_cycle;
  int          first_mismatch_addr;
  int          first_mismatch_bit;
  int          ops;
  int          sequence_errors;     // accesses that differ from March C- in kind, address, data or mask
  int          first_sequence_op;
  bit          march_write;
  int          march_addr;
  logic [63:0] march_data;

  initial begin
    read_pending = 1'b0;
    en_before = 1'b0;
    writes = 0;
    reads = 0;
    unknowns = 0;
    mismatches = 0;
    en_rises = 0;
    en_falls = 0;
    en_rise_cycle = -1;
    en_fall_cycle = -1;
    first_op_cycle = -1;
    last_op_cycle = -1;
    first_mismatch_addr = -1;
    first_mismatch_bit = -1;
    ops = 0;
    sequence_errors = 0;
    first_sequence_op = -1;
  end

  // Access k of March C-: its kind, address and data.
  task automatic march(input int k);
    int background;
    int j;
    int pair;
    bit one;
    logic [63:0] zero;
    background = k / 5120;
    j = k % 5120;
    if (j < 512) begin
      march_write = 1'b1;
      march_addr = j;
      one = 1'b0;
    end else if (j < 4608) begin
      pair = (j - 512) / 2;
      march_write = (j - 512) % 2 == 1;
      march_addr = (pair % 512);
      if (pair >= 1024) march_addr = 511 - march_addr;
      // elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0
      one = ((pair / 512) % 2 == 0) ? march_write : !march_write;
    end else begin
      march_write = 1'b0;
      march_addr = j - 4608;
      one = 1'b0;
    end
    for (int n = 0; n < 64; n++) begin
      zero[n] = background == 0 ? 1'b0 : 1'((n + march_addr) % 2);
    end
    march_data = one ? ~zero : zero;
  endtask

  task automatic compare_march(input bit write);
    if (ops >= 10240) begin
      sequence_errors++;
      if (first_sequence_op < 0) first_sequence_op = ops;
    end else begin
      march(ops);
      if (write !== march_write || bist_addr !== 9'(march_addr) || bist_bm !== '1
          || (write && bist_din !== march_data) || (!write && shadow[bist_addr] !== march_data)) begin
        sequence_errors++;
        if (first_sequence_op < 0) first_sequence_op = ops;
      end
    end
    ops++;
  endtask

  function automatic bit known(input logic [63:0] value);
    return ^value !== 1'bx;
  endfunction

  function automatic int first_difference(input logic [63:0] a, input logic [63:0] b);
    for (int i = 0; i < 64; i++) begin
      if (a[i] !== b[i]) return i;
    end
    return -1;
  endfunction

  always @(posedge clk_pin) begin
    if (armed) begin
      if (bist_en !== 1'b0 && bist_en !== 1'b1) begin
        unknowns++;
      end
      if (bist_en === 1'b1 && en_before !== 1'b1) begin
        en_rises++;
        en_rise_cycle = cycle;
      end
      if (bist_en === 1'b0 && en_before === 1'b1) begin
        en_falls++;
        en_fall_cycle = cycle;
      end
      en_before = bist_en;
      if (bist_en === 1'b1) begin
        if (!known({bist_men, bist_wen, bist_ren})) begin
          unknowns++;
        end else if (bist_men && (bist_wen || bist_ren)) begin
          if (first_op_cycle < 0) first_op_cycle = cycle;
          last_op_cycle = cycle;
          if (!known(bist_addr)) begin
            unknowns++;
          end else if (bist_wen) begin
            if (!known(bist_din) || !known(bist_bm)) unknowns++;
            // write-through (A_BIST_REN with A_BIST_WEN) is no March C- access
            compare_march(bist_ren ? 1'bx : 1'b1);
            shadow[bist_addr] = (shadow[bist_addr] & ~bist_bm) | (bist_din & bist_bm);
            writes++;
            if (bist_ren) begin
              reads++;
              expected = shadow[bist_addr];
              read_addr = bist_addr;
              read_pending = 1'b1;
            end
          end else begin
            compare_march(1'b0);
            reads++;
            expected = shadow[bist_addr];
            read_addr = bist_addr;
            read_pending = 1'b1;
          end
        end
      end
    end
  end

  always @(negedge clk_pin) begin
    if (read_pending) begin
      read_pending = 1'b0;
      if (!known(dout) || !known(expected)) begin
        unknowns++;
      end else if (dout !== expected) begin
        mismatches++;
        if (first_mismatch_addr < 0) begin
          first_mismatch_addr = read_addr;
          first_mismatch_bit = first_difference(dout, expected);
        end
      end
    end
  end

endmodule
