// Formal properties of read_side: the lost flag never rises.
module read_lost_props #(
  parameter int RAB_DEPTH = 3,
  parameter int PTR_BITS = $clog2(RAB_DEPTH),
  parameter int FILL_BITS = $clog2(RAB_DEPTH + 1)
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 scan_en,
  input logic                 lost,
  input logic                 decide_tick,
  input logic                 pop_tick,
  input logic                 in_range,
  input logic                 contiguous,
  input logic                 switch_now,
  input logic                 head_valid,
  input logic                 take,
  input logic                 dec_in_range,
  input logic                 dec_tag,
  input logic                 seg_tag,
  input logic                 flight_keep,
  input logic                 flight_tag,
  input logic [1:0]           row_n,
  input logic [1:0]           row_lo,
  input logic                 row_tag,
  input logic                 buf_tag [RAB_DEPTH],
  input logic [PTR_BITS-1:0]  rd_ptr,
  input logic [PTR_BITS-1:0]  wr_ptr,
  input logic [FILL_BITS-1:0] fill
);

  // ASSUMPTIONS
  // Only rst_n and scan_en are constrained. Every other input of read_side is free in every cycle: the timing
  // bus (decide_tick, pop_tick, word_tick, line_tick, ref_line_num, slots_since_line, line_length), force_out
  // (hold), the line-start record (rec_valid and its fields, on which lock_lost and records_clear act), the bank's
  // rd_gnt, rd_valid and rd_data, and the register bus.

  // Reset: rst_n is low in the first cycle, so every flop with a reset starts from it (specification, "Clocks,
  // resets and modes": rst_n is asserted asynchronously and released through reset_sync). It is free afterwards,
  // so a reset in mid-traffic is covered. The flops without a reset (buffer, row data) start from any value.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      first_cycle_reset: assume (!rst_n);
    end
  end

  // Mode func: scan_en is 0 (specification, "Clocks, resets and modes"). In shift the scan chains, which the RTL
  // does not describe, load the flops, so shift has no function to prove. The task free_scan_en drops this.
  always_comb begin
    functional_mode: assume (!scan_en);
  end

  // AUXILIARY INVARIANTS
  // A word is held in the buffer when its place lies within fill places of rd_ptr.
  logic [RAB_DEPTH-1:0] buf_held;

  for (genvar i = 0; i < RAB_DEPTH; i++) begin : g_place
    assign buf_held[i] = (((i >= int'(rd_ptr)) ? i - int'(rd_ptr) : i + RAB_DEPTH - int'(rd_ptr)) < int'(fill));
  end

  always_comb begin
    // The buffer's pointers stay in range, and wr_ptr is fill places after rd_ptr.
    pointers_in_range: assert (int'(rd_ptr) < RAB_DEPTH && int'(wr_ptr) < RAB_DEPTH && int'(fill) <= RAB_DEPTH);
    write_after_fill: assert (int'(wr_ptr) == (int'(rd_ptr) + int'(fill)) % RAB_DEPTH);
    if (dec_in_range) begin
      // An in-range decision that does not continue the stream both flips dec_tag and starts a segment with the
      // new tag; one that continues it keeps both.
      segment_tag: assert (seg_tag == dec_tag);
      // A row granted before such a decision is dropped by flush (flight_keep low); later grants carry seg_tag.
      flight_tag_matches: assert (!flight_keep || flight_tag == dec_tag);
      // flush leaves row_n = 0 and row_lo = 3, and the next row that lands carries the new tag. The words from
      // row_lo up are kept after row_n reaches 0, because start_merge makes them valid again, so they count too.
      row_tag_matches: assert ((row_n == 2'd0 && row_lo == 2'd3) || row_tag == dec_tag);
    end
  end

  for (genvar i = 0; i < RAB_DEPTH; i++) begin : g_held
    always_comb begin
      // Every word held in the buffer came from the row register and carries the stream's tag.
      if (dec_in_range && buf_held[i]) begin
        buffer_tag_matches: assert (buf_tag[i] == dec_tag);
      end
    end
  end

  // PROPERTY
  always_comb begin
    never_lost: assert (!lost);
  end

  // COVER
  // The line-start check meets a word at the head of an in-range stream, after a fresh start and after a
  // continuation, and that word pops.
  logic continued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continued <= 1'b0;
    end else if (decide_tick) begin
      continued <= in_range && contiguous;
    end
  end

  always_comb begin
    if (rst_n) begin
      check_after_start: cover (pop_tick && switch_now && dec_in_range && head_valid && take && !continued);
      check_after_continuation: cover (pop_tick && switch_now && dec_in_range && head_valid && take && continued);
    end
  end

endmodule

bind read_side read_lost_props #(
  .RAB_DEPTH(RAB_DEPTH)
) u_lost_props (
  .*
);
