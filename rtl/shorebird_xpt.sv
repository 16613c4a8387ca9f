// Shorebird-XPT: 32-input, 16-output clean-switch HD-SDI crosspoint slice.
module shorebird_xpt #(
  parameter int RAB_DEPTH = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  // receive PHYs, input i on rx_data[20i+19:20i]
  input  logic [639:0] rx_data,
  input  logic [31:0]  rx_valid,
  // transmit PHYs, output k on tx_data[20k+19:20k]
  output logic [319:0] tx_data,
  output logic [15:0]  tx_valid,
  // house reference
  input  logic         ref_word,
  input  logic         ref_line,
  input  logic         ref_frame,
  // test controls
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  // register port
  input  logic         reg_clk,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  logic              rst_core_n;
  logic              rst_reg_n;

  logic              word_tick;
  logic              line_tick;
  logic              decide_tick;
  logic              pop_tick_early;
  logic              tx_tick;
  logic [10:0]       ref_line_num;
  logic [5:0]        slots_since_line;
  logic [12:0]       line_length;
  logic [10:0]       pop_line_num;
  logic [12:0]       pop_word_idx;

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

  logic              bus_we;
  logic              bus_re;
  logic [9:0]        bus_addr;
  logic [31:0]       bus_wdata;
  logic [31:0]       bus_rdata;
  logic [15:0][31:0] slice_rdata;
  logic [15:0][31:0] lane_rdata;
  logic [31:0]       bist_rdata;
  logic [3:0][31:0]  column_or;
  logic [3:0][31:0]  column_rdata;
  logic [31:0]       bist_rdata_q;

  logic [31:0][19:0] read_word;
  logic [15:0][4:0]  select;
  logic [15:0][19:0] xbar_word;

  // Scan chains are stitched in the layout; the RTL ties their outputs low.
  assign scan_out = '0;

  // RESETS
  reset_sync u_rst_core (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_n)
  );

  reset_sync u_rst_reg (
    .clk(reg_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_reg_n)
  );

  // CONTROL
  ref_timing u_ref (
    .clk(clk),
    .rst_n(rst_core_n),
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

  reg_port u_reg (
    .reg_clk(reg_clk),
    .reg_rst_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(scan_en),
    .bus_we(bus_we),
    .bus_re(bus_re),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(bus_rdata)
  );

  mbist_ctrl u_bist (
    .clk(clk),
    .rst_n(rst_core_n),
    .bus_we(bus_we),
    .bus_re(bus_re),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rdata(bist_rdata),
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

  // BANK SLICES
  for (genvar b = 0; b < 16; b++) begin : g_slice
    bank_slice #(
      .BANK(b),
      .RAB_DEPTH(RAB_DEPTH)
    ) u_slice (
      .clk(clk),
      .rst_n(rst_core_n),
      .scan_en(scan_en),
      .rx_data(rx_data[40*b+39:40*b]),
      .rx_valid(rx_valid[2*b+1:2*b]),
      .word_tick(word_tick),
      .line_tick(line_tick),
      .decide_tick(decide_tick),
      .pop_tick_early(pop_tick_early),
      .ref_line_num(ref_line_num),
      .slots_since_line(slots_since_line),
      .line_length(line_length),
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
      .bank_fail(bank_fail[b]),
      .out_word(read_word[2*b+1:2*b]),
      .bus_we(bus_we),
      .bus_re(bus_re),
      .bus_addr(bus_addr),
      .bus_wdata(bus_wdata),
      .bus_rdata(slice_rdata[b])
    );
  end

  // CROSSBAR
  for (genvar g = 0; g < 4; g++) begin : g_xbar
    xbar_group u_xbar (
      .clk(clk),
      .scan_en(scan_en),
      .in_word(read_word),
      .select(select[4*g+3:4*g]),
      .out_word(xbar_word[4*g+3:4*g])
    );
  end

  // OUTPUTS
  for (genvar k = 0; k < 16; k++) begin : g_out
    out_lane #(
      .INDEX(k)
    ) u_out (
      .clk(clk),
      .rst_n(rst_core_n),
      .scan_en(scan_en),
      .pop_tick_early(pop_tick_early),
      .tx_tick(tx_tick),
      .pop_line_num(pop_line_num),
      .pop_word_idx(pop_word_idx),
      .select(select[k]),
      .xbar_word(xbar_word[k]),
      .tx_data(tx_data[20*k+19:20*k]),
      .tx_valid(tx_valid[k]),
      .bus_we(bus_we),
      .bus_re(bus_re),
      .bus_addr(bus_addr),
      .bus_wdata(bus_wdata),
      .bus_rdata(lane_rdata[k])
    );
  end

  // REGISTER READ DATA
  // One pipeline stage: the read data of bank slices 4g to 4g+3 and out lanes 4g to 4g+3, which lie in
  // channel pair g, are ORed into column g's register, and the BIST controller's into one of its own. The
  // register port takes the OR of these five registers one cycle later. Without the stage the OR crossed
  // the die in one cycle and missed setup at the slow corner by 0.66 ns after placement.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      column_or[g] = '0;
      for (int n = 4 * g; n < 4 * g + 4; n++) begin
        column_or[g] = column_or[g] | slice_rdata[n] | lane_rdata[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    column_rdata <= column_or;
    bist_rdata_q <= bist_rdata;
  end

  always_comb begin
    bus_rdata = bist_rdata_q;
    for (int g = 0; g < 4; g++) begin
      bus_rdata = bus_rdata | column_rdata[g];
    end
  end

endmodule
