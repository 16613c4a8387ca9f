// March C- controller for all 16 banks at once.
module mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  // register bus
  input  logic        bus_we,
  input  logic        bus_re,
  input  logic [9:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,
  // traffic control
  output logic        hold,
  output logic        records_clear,
  // March command, to every bank's compare
  output logic        cmd_bist_en,
  output logic        cmd_men,
  output logic        cmd_wen,
  output logic        cmd_ren,
  output logic [8:0]  cmd_addr,
  output logic        cmd_invert,
  output logic        cmd_checker,
  output logic        cmd_clear,
  input  logic [15:0] bank_fail
);

  import xpt_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  // Steps of the entry and exit sequences, counted from the first cycle of the state.
  // The bank slices register hold, so a grant in entry step 0 still reaches the macro pins in step 1. A_BIST_EN
  // changes at the pins in step 4, after the idle steps 2 and 3, and the first March operation comes in step 6.
  localparam logic [2:0] ENTER_ENABLE = 3'd2;   // cmd_bist_en rises after this step
  localparam logic [2:0] ENTER_END = 3'd4;      // first operation loads after this step
  localparam logic [2:0] LEAVE_DISABLE = 3'd2;  // cmd_bist_en falls after this step
  localparam logic [2:0] LEAVE_CLEAR = 3'd4;    // records_clear rises after this step
  localparam logic [2:0] LEAVE_END = 3'd5;      // hold falls after this step

  state_t      state;
  logic [2:0]  step;
  logic        done;
  logic        start;

  // position of the next operation
  logic        background;    // 0 solid, 1 checkerboard
  logic [2:0]  element;       // March C- element 0 to 5
  logic        second;        // second operation of a two-operation element
  logic [8:0]  count;         // address count, reversed in the descending elements

  logic        two_ops;
  logic        descending;
  logic        next_write;
  logic        next_invert;
  logic        last_op;       // the next operation is the last of the run
  logic        load_op;

  logic        read_ctrl;
  logic        read_fail;

  // START
  assign start = bus_we & (bus_addr == ADDR_BIST_CTRL) & bus_wdata[0] & (state == IDLE);

  // MARCH C- ELEMENTS
  //   0 up (w0)   1 up (r0, w1)   2 up (r1, w0)   3 down (r0, w1)   4 down (r1, w0)   5 up (r0)
  // In the checkerboard background, 0 and 1 stand for the pattern and its inverse.
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_write = (element == 3'd0) | (two_ops & second);
  assign next_invert = ((element == 3'd1) | (element == 3'd3)) ? second :
                       ((element == 3'd2) | (element == 3'd4)) ? ~second : 1'b0;
  assign last_op = background & (element == 3'd5) & (count == 9'd511);

  assign load_op = ((state == ENTER) & (step == ENTER_END)) | (state == MARCH);

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      done <= 1'b0;
      hold <= 1'b0;
      records_clear <= 1'b0;
      cmd_bist_en <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      cmd_clear <= 1'b0;
      records_clear <= 1'b0;
      step <= step + 3'd1;
      case (state)
        IDLE: begin
          if (start) begin
            hold <= 1'b1;
            done <= 1'b0;
            cmd_clear <= 1'b1;
            step <= '0;
            state <= ENTER;
          end
        end
        ENTER: begin
          if (step == ENTER_ENABLE) begin
            cmd_bist_en <= 1'b1;
          end
          if (step == ENTER_END) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (last_op) begin
            step <= '0;
            state <= LEAVE;
          end
        end
        default: begin
          if (step == LEAVE_DISABLE) begin
            cmd_bist_en <= 1'b0;
          end
          if (step == LEAVE_CLEAR) begin
            records_clear <= 1'b1;
          end
          if (step == LEAVE_END) begin
            hold <= 1'b0;
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // OPERATION COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= 1'b0;
      element <= '0;
      second <= 1'b0;
      count <= '0;
    end else if (load_op) begin
      if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        count <= count + 9'd1;
        if (count == 9'd511) begin
          if (element == 3'd5) begin
            element <= '0;
            background <= ~background;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_men <= 1'b0;
      cmd_wen <= 1'b0;
      cmd_ren <= 1'b0;
      cmd_addr <= '0;
      cmd_invert <= 1'b0;
      cmd_checker <= 1'b0;
    end else if (load_op) begin
      cmd_men <= 1'b1;
      cmd_wen <= next_write;
      cmd_ren <= ~next_write;
      cmd_addr <= descending ? ~count : count;
      cmd_invert <= next_invert;
      cmd_checker <= background;
    end else begin
      cmd_men <= 1'b0;
      cmd_wen <= 1'b0;
      cmd_ren <= 1'b0;
    end
  end

  // REGISTER READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ctrl <= 1'b0;
      read_fail <= 1'b0;
    end else begin
      read_ctrl <= bus_re & (bus_addr == ADDR_BIST_CTRL);
      read_fail <= bus_re & (bus_addr == ADDR_BIST_FAIL);
    end
  end

  always_comb begin
    bus_rdata = '0;
    if (read_ctrl) begin
      bus_rdata[0] = (state != IDLE);
      bus_rdata[1] = done;
      bus_rdata[2] = done & (bank_fail == '0);
    end
    if (read_fail) begin
      bus_rdata[15:0] = bank_fail;
    end
  end

endmodule
