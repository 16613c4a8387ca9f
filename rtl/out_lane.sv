// Source maps, switch line and output register of one output.
module out_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // reference timing at the read-ahead buffers
  input  logic        pop_tick_early,
  input  logic        tx_tick,
  input  logic [10:0] pop_line_num,
  input  logic [12:0] pop_word_idx,
  // crossbar
  output logic [4:0]  select,
  input  logic [19:0] xbar_word,
  // transmit PHY
  output logic [19:0] tx_data,
  output logic        tx_valid,
  // register bus
  input  logic        bus_we,
  input  logic        bus_re,
  input  logic [9:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata
);

  import xpt_pkg::*;

  localparam logic [9:0] SHADOW_ADDR = ADDR_SHADOW + 10'(INDEX);
  localparam logic [9:0] SWITCH_ADDR = ADDR_SWITCH + 10'(INDEX);
  localparam logic [9:0] ACTIVE_ADDR = ADDR_ACTIVE + 10'(INDEX);
  localparam logic [4:0] MAP_RESET = 5'(INDEX);
  localparam logic [10:0] SWITCH_RESET = 11'd7;

  logic [4:0]  shadow_map;
  logic [4:0]  active_map;
  logic [10:0] switch_line;

  logic        shadow_write;
  logic        switch_write;
  logic        pop_tick;
  logic        swap;
  logic        shadow_clk;
  logic        switch_clk;
  logic        active_clk;
  logic        tx_clk;

  logic        read_shadow;
  logic        read_switch;
  logic        read_active;

  // REGISTER WRITES
  assign shadow_write = bus_we & (bus_addr == SHADOW_ADDR);
  assign switch_write = bus_we & (bus_addr == SWITCH_ADDR);

  clk_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_write),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_map <= MAP_RESET;
    end else begin
      shadow_map <= bus_wdata[4:0];
    end
  end

  clk_gate u_switch_gate (
    .clk(clk),
    .enable(switch_write),
    .test_enable(scan_en),
    .gated_clk(switch_clk)
  );

  always_ff @(posedge switch_clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_line <= SWITCH_RESET;
    end else begin
      switch_line <= bus_wdata[10:0];
    end
  end

  // POP TICK
  // The lane's own copy of the reference's pop tick, one cycle after pop_tick_early. One flop fanning out to all
  // lanes missed setup at the active-map clock gate's enable by 0.115 ns at the slow corner after routing
  // (runs/back_outline.rst).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_tick <= 1'b0;
    end else begin
      pop_tick <= pop_tick_early;
    end
  end

  // SWAP AT THE SWITCH POINT
  // A shadow write in the swap cycle waits for the next switch point, because the swap takes the old value.
  assign swap = pop_tick & (pop_line_num == switch_line) & (pop_word_idx == 13'(SWITCH_WORD));

  clk_gate u_active_gate (
    .clk(clk),
    .enable(swap),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_map <= MAP_RESET;
    end else begin
      active_map <= shadow_map;
    end
  end

  assign select = active_map;

  // OUTPUT REGISTERS
  clk_gate u_tx_gate (
    .clk(clk),
    .enable(tx_tick),
    .test_enable(scan_en),
    .gated_clk(tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_data <= xbar_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= tx_tick;
    end
  end

  // REGISTER READS
  // The hit is registered and the register is read in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_shadow <= 1'b0;
      read_switch <= 1'b0;
      read_active <= 1'b0;
    end else begin
      read_shadow <= bus_re & (bus_addr == SHADOW_ADDR);
      read_switch <= bus_re & (bus_addr == SWITCH_ADDR);
      read_active <= bus_re & (bus_addr == ACTIVE_ADDR);
    end
  end

  always_comb begin
    bus_rdata = '0;
    if (read_shadow) begin
      bus_rdata[4:0] = shadow_map;
    end
    if (read_switch) begin
      bus_rdata[10:0] = switch_line;
    end
    if (read_active) begin
      bus_rdata[4:0] = active_map;
    end
  end

endmodule
