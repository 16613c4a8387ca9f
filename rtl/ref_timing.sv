// House reference counters and the slice's fixed timing strobes.
module ref_timing (
  input  logic        clk,
  input  logic        rst_n,
  // house reference pins
  input  logic        ref_word,
  input  logic        ref_line,
  input  logic        ref_frame,
  // timing bus
  output logic        word_tick,
  output logic        line_tick,
  output logic        decide_tick,
  output logic        pop_tick_early,
  output logic        tx_tick,
  output logic [10:0] ref_line_num,
  output logic [5:0]  slots_since_line,
  output logic [12:0] line_length,
  output logic [10:0] pop_line_num,
  output logic [12:0] pop_word_idx
);

  import xpt_pkg::*;

  // Delays counted from the port registers, which are one cycle after the pins.
  localparam int DECIDE_DELAY = DECISION_DELAY - 1;        // line_tick to decide_tick
  localparam int POP_DELAY = OUTPUT_LATENCY - 5;           // word_tick to pop_tick
  localparam int TX_DELAY = OUTPUT_LATENCY - 2;            // word_tick to tx_tick
  localparam int LOOKAHEAD = POP_DELAY - 1;                // cycle before pop_tick
  localparam int LINE_DELAY = (DECIDE_DELAY > LOOKAHEAD) ? DECIDE_DELAY : LOOKAHEAD;

  localparam logic [10:0] LINE_NUM_MAX = '1;
  localparam logic [12:0] COUNT_MAX = '1;

  logic                  word_pin;
  logic                  line_pin;
  logic                  frame_pin;

  logic [TX_DELAY:1]     word_delay;
  logic [LINE_DELAY:1]   line_delay;
  logic [LOOKAHEAD:1]    frame_delay;

  logic [12:0]           word_count;
  logic                  pop_next;
  logic                  pop_first_next;
  logic                  pop_frame_next;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_pin <= 1'b0;
      line_pin <= 1'b0;
      frame_pin <= 1'b0;
    end else begin
      word_pin <= ref_word;
      line_pin <= ref_line;
      frame_pin <= ref_frame;
    end
  end

  assign word_tick = word_pin;
  assign line_tick = word_pin & line_pin;

  // REFERENCE COUNTERS
  // word_count holds the word_tick pulses since the latest line_tick, up to the previous cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      line_length <= '0;
      ref_line_num <= '0;
    end else if (line_tick) begin
      word_count <= 13'd1;
      line_length <= word_count;
      if (frame_pin) begin
        ref_line_num <= 11'd1;
      end else if (ref_line_num != '0 && ref_line_num != LINE_NUM_MAX) begin
        ref_line_num <= ref_line_num + 11'd1;
      end
    end else if (word_tick && word_count != COUNT_MAX) begin
      word_count <= word_count + 13'd1;
    end
  end

  // The line_tick cycle itself counts no pulse yet.
  always_comb begin
    if (line_tick) begin
      slots_since_line = '0;
    end else if (word_count > 13'd63) begin
      slots_since_line = '1;
    end else begin
      slots_since_line = 6'(word_count);
    end
  end

  // DELAY LINES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_delay <= '0;
      line_delay <= '0;
      frame_delay <= '0;
    end else begin
      word_delay <= {word_delay[TX_DELAY-1:1], word_tick};
      line_delay <= {line_delay[LINE_DELAY-1:1], line_tick};
      frame_delay <= {frame_delay[LOOKAHEAD-1:1], line_tick & frame_pin};
    end
  end

  assign decide_tick = line_delay[DECIDE_DELAY];
  assign tx_tick = word_delay[TX_DELAY];

  // POP POSITION
  // Loaded in the cycle before each pop_tick and held through it.
  assign pop_next = word_delay[LOOKAHEAD];

  // The pop tick itself is word_delay[POP_DELAY]. Each bank slice and each out lane registers pop_tick_early
  // into its own copy of it, so that no single flop drives the read sides and clock-gate enables across the die.
  assign pop_tick_early = pop_next;
  assign pop_first_next = line_delay[LOOKAHEAD];
  assign pop_frame_next = frame_delay[LOOKAHEAD];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_word_idx <= '0;
      pop_line_num <= '0;
    end else if (pop_next) begin
      if (pop_first_next) begin
        pop_word_idx <= '0;
        if (pop_frame_next) begin
          pop_line_num <= 11'd1;
        end else if (pop_line_num != '0 && pop_line_num != LINE_NUM_MAX) begin
          pop_line_num <= pop_line_num + 11'd1;
        end
      end else if (pop_word_idx != COUNT_MAX) begin
        pop_word_idx <= pop_word_idx + 13'd1;
      end
    end
  end

endmodule
