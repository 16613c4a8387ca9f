// One bank with the two inputs it stores: trackers, packers, scheduler, SRAM, read sides, BIST compare.
module bank_slice #(
  parameter int BANK = 0,
  parameter int RAB_DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // receive PHYs of inputs 2b and 2b+1
  input  logic [1:0][19:0] rx_data,
  input  logic [1:0]       rx_valid,
  // reference timing
  input  logic             word_tick,
  input  logic             line_tick,
  input  logic             decide_tick,
  input  logic             pop_tick_early,
  input  logic [10:0]      ref_line_num,
  input  logic [5:0]       slots_since_line,
  input  logic [12:0]      line_length,
  // BIST
  input  logic             hold,
  input  logic             records_clear,
  input  logic             cmd_bist_en,
  input  logic             cmd_men,
  input  logic             cmd_wen,
  input  logic             cmd_ren,
  input  logic [8:0]       cmd_addr,
  input  logic             cmd_invert,
  input  logic             cmd_checker,
  input  logic             cmd_clear,
  output logic             bank_fail,
  // words to the crossbar
  output logic [1:0][19:0] out_word,
  // register bus
  input  logic             bus_we,
  input  logic             bus_re,
  input  logic [9:0]       bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic [31:0]      bus_rdata
);

  logic [1:0][19:0] word;
  logic [1:0]       word_valid;
  logic [1:0]       word_first;
  logic [1:0]       line_confirm;
  logic [1:0][10:0] line_number;
  logic [1:0]       lock_lost;

  logic [1:0]       wr_req;
  logic [1:0][7:0]  wr_row;
  logic [1:0][63:0] wr_data;
  logic [1:0]       wr_gnt;
  logic [1:0]       rd_req;
  logic [1:0][7:0]  rd_row;
  logic [1:0]       rd_gnt;
  logic [1:0]       rd_valid;

  logic [1:0]       rec_valid;
  logic [1:0][11:0] rec_row;
  logic [1:0][1:0]  rec_pos;
  logic [1:0][10:0] rec_line;
  logic [1:0][10:0] rec_count;
  logic [1:0][11:0] written_from;
  logic [1:0][8:0]  written_rows;

  logic [1:0][31:0] tracker_rdata;
  logic [1:0][31:0] read_rdata;

  logic             men;
  logic             wen;
  logic             ren;
  logic [8:0]       addr;
  logic [63:0]      din;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic [63:0]      bist_din;
  logic [63:0]      dout_q;

  logic             hold_q;
  logic             pop_tick;
  logic             records_clear_q;

  // BIST CONTROL
  // hold and records_clear cross the die from the controller, so each slice registers them once and works from
  // the copies. The slice sees both one cycle after the controller; the entry sequence allows for that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      records_clear_q <= 1'b0;
    end else begin
      hold_q <= hold;
      records_clear_q <= records_clear;
    end
  end

  // POP TICK
  // The slice's own copy of the reference's pop tick, one cycle after pop_tick_early, for both read sides: the
  // tick enables their output clock gates, which a single flop across the die would reach late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_tick <= 1'b0;
    end else begin
      pop_tick <= pop_tick_early;
    end
  end

  // INPUTS
  for (genvar j = 0; j < 2; j++) begin : g_input
    sdi_tracker #(
      .INDEX(2 * BANK + j)
    ) u_tracker (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .rx_data(rx_data[j]),
      .rx_valid(rx_valid[j]),
      .word(word[j]),
      .word_valid(word_valid[j]),
      .word_first(word_first[j]),
      .line_confirm(line_confirm[j]),
      .line_number(line_number[j]),
      .lock_lost(lock_lost[j]),
      .bus_re(bus_re),
      .bus_addr(bus_addr),
      .bus_rdata(tracker_rdata[j])
    );

    row_packer u_packer (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .word(word[j]),
      .word_valid(word_valid[j]),
      .word_first(word_first[j]),
      .line_confirm(line_confirm[j]),
      .line_number(line_number[j]),
      .lock_lost(lock_lost[j]),
      .word_tick(word_tick),
      .hold(hold_q),
      .records_clear(records_clear_q),
      .wr_req(wr_req[j]),
      .wr_row(wr_row[j]),
      .wr_data(wr_data[j]),
      .wr_gnt(wr_gnt[j]),
      .rec_valid(rec_valid[j]),
      .rec_row(rec_row[j]),
      .rec_pos(rec_pos[j]),
      .rec_line(rec_line[j]),
      .rec_count(rec_count[j]),
      .written_from(written_from[j]),
      .written_rows(written_rows[j])
    );

    read_side #(
      .INDEX(2 * BANK + j),
      .RAB_DEPTH(RAB_DEPTH)
    ) u_read (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .word_tick(word_tick),
      .line_tick(line_tick),
      .decide_tick(decide_tick),
      .pop_tick(pop_tick),
      .ref_line_num(ref_line_num),
      .slots_since_line(slots_since_line),
      .line_length(line_length),
      .force_out(hold_q),
      .rec_valid(rec_valid[j]),
      .rec_row(rec_row[j]),
      .rec_pos(rec_pos[j]),
      .rec_line(rec_line[j]),
      .rec_count(rec_count[j]),
      .written_from(written_from[j]),
      .written_rows(written_rows[j]),
      .in_word(word_valid[j]),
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
      .bus_rdata(read_rdata[j])
    );
  end

  // BANK
  bank_sched u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .hold(hold_q),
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

  sram_bank u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .men(men),
    .wen(wen),
    .ren(ren),
    .addr(addr),
    .din(din),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout_q(dout_q)
  );

  mbist_cmp u_bist_cmp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cmd_bist_en(cmd_bist_en),
    .cmd_men(cmd_men),
    .cmd_wen(cmd_wen),
    .cmd_ren(cmd_ren),
    .cmd_addr(cmd_addr),
    .cmd_invert(cmd_invert),
    .cmd_checker(cmd_checker),
    .cmd_clear(cmd_clear),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .dout_q(dout_q),
    .fail(bank_fail)
  );

  // REGISTER READ DATA
  assign bus_rdata = tracker_rdata[0] | tracker_rdata[1] | read_rdata[0] | read_rdata[1];

endmodule
