// Register port: four-phase handshake on reg_clk, register bus on clk.
module reg_port (
  // register port pins, on reg_clk
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  // register bus, on clk
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        bus_we,
  output logic        bus_re,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata
);

  import xpt_pkg::*;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_REQUEST,
    HOST_ACKED
  } host_state_t;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_ACCESS,
    BUS_PIPE,
    BUS_CAPTURE,
    BUS_ACK
  } bus_state_t;

  // reg_clk side
  host_state_t host_state;
  logic        req_pin;
  logic        we_pin;
  logic [9:0]  addr_pin;
  logic [31:0] wdata_pin;
  logic        req_level;
  logic        ack_sync;
  logic        rdata_load;
  logic        rdata_clk;

  // clk side
  bus_state_t  bus_state;
  logic        req_sync;
  logic        ack_level;
  logic        request_load;
  logic        request_clk;
  logic        capture_load;
  logic        capture_clk;
  logic        access_write;
  logic [31:0] id_data;
  logic [31:0] rdata_hold;

  // HOST SIDE PORT REGISTERS
  // req_pin samples through the reset, so a request that is already high when the reset ends is seen and not
  // taken until it has fallen.
  always_ff @(posedge reg_clk) begin
    req_pin <= reg_req;
    we_pin <= reg_we;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // HOST SIDE HANDSHAKE
  // req_level and ack_level make a second four-phase handshake between the clocks. req_level falls as soon as
  // the acknowledge arrives, so the core side is free again whatever the host does next.
  sync_2ff u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(ack_level),
    .q(ack_sync)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      host_state <= HOST_ACKED;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (req_pin && !ack_sync) begin
            req_level <= 1'b1;
            host_state <= HOST_REQUEST;
          end
        end
        HOST_REQUEST: begin
          if (ack_sync) begin
            req_level <= 1'b0;
            reg_ack <= 1'b1;
            host_state <= HOST_ACKED;
          end
        end
        default: begin
          if (!req_pin && !ack_sync) begin
            reg_ack <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA TO THE HOST
  assign rdata_load = (host_state == HOST_REQUEST) & ack_sync;

  clk_gate u_rdata_gate (
    .clk(reg_clk),
    .enable(rdata_load),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_hold;
    end
  end

  // CORE SIDE HANDSHAKE
  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_level),
    .q(req_sync)
  );

  // A request that falls before its data is captured ends without acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_state <= BUS_IDLE;
      bus_we <= 1'b0;
      bus_re <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (req_sync) begin
            bus_we <= we_pin;
            bus_re <= !we_pin;
            bus_state <= BUS_ACCESS;
          end
        end
        BUS_ACCESS: begin
          bus_we <= 1'b0;
          bus_re <= 1'b0;
          bus_state <= BUS_PIPE;
        end
        // The units' read data pass the top's column registers in this cycle.
        BUS_PIPE: begin
          bus_state <= BUS_CAPTURE;
        end
        BUS_CAPTURE: begin
          if (req_sync) begin
            ack_level <= 1'b1;
            bus_state <= BUS_ACK;
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
        default: begin
          if (!req_sync) begin
            ack_level <= 1'b0;
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // ADDRESS AND WRITE DATA
  // Taken from the reg_clk port registers, which are stable while req_level is high.
  assign request_load = (bus_state == BUS_IDLE) & req_sync;

  clk_gate u_request_gate (
    .clk(clk),
    .enable(request_load),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    access_write <= we_pin;
    bus_addr <= addr_pin;
    bus_wdata <= wdata_pin;
  end

  // READ DATA FROM THE BUS
  // Units drive their read data in the cycle after bus_re, and zero after a write; the top's column
  // registers pass them on bus_rdata one cycle later, in BUS_CAPTURE.
  assign id_data = (!access_write && bus_addr == ADDR_ID) ? ID_VALUE : '0;

  assign capture_load = (bus_state == BUS_CAPTURE);

  clk_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata_hold <= bus_rdata | id_data;
  end

endmodule
