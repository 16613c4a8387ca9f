// Alignment and read-ahead buffer of one input.
module read_side #(
  parameter int INDEX = 0,
  parameter int RAB_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // reference timing
  input  logic        word_tick,
  input  logic        line_tick,
  input  logic        decide_tick,
  input  logic        pop_tick,
  input  logic [10:0] ref_line_num,
  input  logic [5:0]  slots_since_line,
  input  logic [12:0] line_length,
  input  logic        force_out,
  // line-start record from the packer
  input  logic        rec_valid,
  input  logic [11:0] rec_row,
  input  logic [1:0]  rec_pos,
  input  logic [10:0] rec_line,
  input  logic [10:0] rec_count,
  // rows written since reset or the last BIST run, from the packer
  input  logic [11:0] written_from,
  input  logic [8:0]  written_rows,
  // word strobe of the input, for the checks only
  input  logic        in_word,
  // read port of the bank
  output logic        rd_req,
  output logic [7:0]  rd_row,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  // word to the crossbar
  output logic [19:0] out_word,
  // register bus
  input  logic        bus_we,
  input  logic        bus_re,
  input  logic [9:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata
);

  import xpt_pkg::*;

  localparam int GAP = OUTPUT_LATENCY - 4 - DECISION_DELAY;  // decision to first pop of its line
  localparam int PACE = 4;                                    // cycles between requests of one reader
  localparam int PTR_BITS = $clog2(RAB_DEPTH);
  localparam int FILL_BITS = $clog2(RAB_DEPTH + 1);
  localparam logic [9:0] ADDR_A = ADDR_STATUS_A + 10'(INDEX);
  localparam logic [9:0] ADDR_B = ADDR_STATUS_B + 10'(INDEX);

  // DECISION
  logic        dec_in_range;      // last decision
  logic        dec_tag;           // tag of the stream from the last decision on
  logic [10:0] lead_q;
  logic [5:0]  slots_q;           // slots_since_line of the last cycle
  logic        tick_q;            // word_tick of the last cycle
  logic [3:0]  timer;             // counts from the decision to the first pop of its line
  logic        merge_wait;        // a contiguous line waits for the fetch of the last one
  logic [11:0] lead_diff;
  logic        lead_ok;
  logic        in_range;
  logic [11:0] rows_ahead;
  logic [4:0]  words_ahead;
  logic        contiguous;
  logic        cut;

  // FETCH
  logic        seg_active;
  logic        seg_tag;
  logic        seg_known;         // length of the line being fetched is known
  logic        length_wait;       // length to load in the next cycle
  logic [12:0] seg_count;         // words fetched, then words left once the length is known
  logic [13:0] length_left;
  logic [11:0] fetch_row;         // next word to fetch: lap and row
  logic [1:0]  fetch_pos;
  logic        line_tick_q;
  logic [1:0]  pace;
  logic        seg_done;
  logic        fetch_idle;
  logic        start_new;
  logic        start_merge;
  logic [1:0]  row_words;         // words of this row left in the line
  logic [1:0]  grant_words;
  logic        grant;
  logic        want;
  logic        withdraw;

  // ROW IN FLIGHT
  logic        flight_valid;
  logic        flight_keep;
  logic [1:0]  flight_lo;
  logic [1:0]  flight_n;
  logic [3:0]  flight_lap;
  logic        flight_tag;
  logic        flight_written;    // the row was written since reset or the last BIST run
  logic [11:0] fetch_since;       // rows from written_from to the row asked for
  logic        fetch_written;
  logic        land;

  // ROW REGISTER
  logic [59:0] row_data;
  logic [1:0]  row_lo;            // next word to move
  logic [1:0]  row_n;             // words to move; the words above them are kept
  logic        row_tag;
  logic        row_clk;
  logic        row_lap_ok;        // the landing row was written in the lap that the read side expects
  logic        row_black;         // the row register holds a row not written in this lap
  logic [19:0] row_word;
  logic [1:0]  row_n_next;
  logic [1:0]  row_lo_next;

  // READ-AHEAD BUFFER
  logic [19:0]                buf_word [RAB_DEPTH];
  logic                       buf_tag [RAB_DEPTH];
  logic [RAB_DEPTH-1:0]       buf_clk;
  logic [PTR_BITS-1:0]        rd_ptr;
  logic [PTR_BITS-1:0]        wr_ptr;
  logic [FILL_BITS-1:0]       fill;
  logic                       push;
  logic [3:0]                 held;

  // OUTPUT
  logic        pop_black;         // the line leaving is out of range
  logic        pop_tag;
  logic        switch_now;
  logic        black_now;
  logic        expect_tag;
  logic        head_valid;
  logic        head_tag;
  logic [19:0] head_word;
  logic        take;
  logic        take_buf;
  logic        take_row;
  logic        flush;
  logic        lost;              // the stream lost its place at a line start
  logic        out_clk;
  logic [19:0] out_next;

  // STATUS
  logic        stale;
  logic        stale_hit;
  logic        underflow;
  logic        underflow_hit;
  logic        collision;

  // DECISION
  // The lead does not change from cycle to cycle, because rec_count and slots_since_line count the same
  // ticks. The decision therefore takes slots_since_line from a register and adds the last cycle's tick,
  // so that the broadcast from the reference timing reaches a register, not the decision.
  assign lead_diff = {1'b0, rec_count} - {6'b0, slots_q} - {11'd0, tick_q};
  assign lead_ok = !lead_diff[11] && (lead_diff[10:0] <= 11'(LEAD_MAX));
  assign in_range = rec_valid && !force_out && (rec_line == ref_line_num) && lead_ok;

  // The record continues the line being fetched when it starts where that line ends.
  assign rows_ahead = rec_row - fetch_row;
  assign words_ahead = 5'({rows_ahead[1:0], 1'b0}) + 5'(rows_ahead[1:0]) + 5'(rec_pos) - 5'(fetch_pos);
  assign contiguous = dec_in_range && seg_active && seg_known && (rows_ahead[11:2] == 10'd0)
                      && (seg_count[12:4] == 9'd0) && (words_ahead == {1'b0, seg_count[3:0]});
  assign cut = decide_tick && in_range && !contiguous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_q <= 6'd0;
      tick_q <= 1'b0;
    end else begin
      slots_q <= slots_since_line;
      tick_q <= word_tick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_in_range <= 1'b0;
      dec_tag <= 1'b0;
      lead_q <= 11'h7FF;
    end else if (decide_tick) begin
      dec_in_range <= in_range;
      dec_tag <= (in_range && contiguous) ? dec_tag : ~dec_tag;
      lead_q <= (rec_valid && !lead_diff[11]) ? lead_diff[10:0] : 11'h7FF;
    end else if (force_out) begin
      // the line in progress and the next one leave black
      dec_in_range <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 4'd0;
    end else if (decide_tick) begin
      timer <= 4'(GAP);
    end else if (timer != 4'd0) begin
      timer <= timer - 4'd1;
    end
  end

  // FETCH
  assign seg_done = seg_known && (seg_count == 13'd0);
  assign fetch_idle = (!seg_active || seg_done) && !rd_req;
  assign start_new = cut;
  assign start_merge = !cut && fetch_idle && seg_active
                       && ((decide_tick && in_range && contiguous) || merge_wait);
  assign row_words = 2'd3 - fetch_pos;
  assign grant_words = !seg_known ? row_words
                     : (seg_count[12:2] == 11'd0 && seg_count[1:0] < row_words) ? seg_count[1:0]
                     : row_words;
  assign length_left = {1'b0, line_length} - {1'b0, seg_count};
  assign grant = rd_req && rd_gnt;
  assign held = 4'(fill) + 4'(row_n) + (flight_valid ? 4'(flight_n) : 4'd0);
  assign want = seg_active && !seg_done && !rd_req && (pace == 2'd0) && !force_out
                && ((held - 4'(take)) <= 4'(RAB_DEPTH));
  assign withdraw = force_out || cut || lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_active <= 1'b0;
      seg_tag <= 1'b0;
      seg_known <= 1'b0;
      length_wait <= 1'b0;
      seg_count <= 13'd0;
      fetch_row <= 12'd0;
      fetch_pos <= 2'd0;
      merge_wait <= 1'b0;
      line_tick_q <= 1'b0;
      rd_req <= 1'b0;
      pace <= 2'd0;
    end else begin
      line_tick_q <= line_tick;
      if (start_new) begin
        seg_active <= 1'b1;
        seg_tag <= ~dec_tag;
        seg_known <= 1'b0;
        length_wait <= 1'b0;
        seg_count <= 13'd0;
        fetch_row <= rec_row;
        fetch_pos <= rec_pos;
        merge_wait <= 1'b0;
      end else if (force_out || lost) begin
        seg_active <= 1'b0;
        merge_wait <= 1'b0;
      end else if (start_merge) begin
        // the words of the last row past the old line are the new line's first words
        seg_known <= 1'b0;
        length_wait <= 1'b0;
        seg_count <= 13'(row_words) % 13'd3;
        fetch_row <= fetch_row + 12'(fetch_pos != 2'd0);
        fetch_pos <= 2'd0;
        merge_wait <= 1'b0;
      end else begin
        if (decide_tick && in_range && contiguous) begin
          merge_wait <= 1'b1;
        end
        if (grant) begin
          seg_count <= seg_known ? seg_count - 13'(grant_words) : seg_count + 13'(grant_words);
          if (fetch_pos + grant_words == 2'd3) begin
            fetch_row <= fetch_row + 12'd1;
            fetch_pos <= 2'd0;
          end else begin
            fetch_pos <= fetch_pos + grant_words;
          end
        end
        // The count turns into the words left, in a cycle without a grant; grants are 3 cycles apart.
        if ((line_tick_q || length_wait) && seg_active && !seg_known) begin
          if (grant) begin
            length_wait <= 1'b1;
          end else begin
            seg_known <= 1'b1;
            length_wait <= 1'b0;
            seg_count <= length_left[13] ? 13'd0 : length_left[12:0];
          end
        end
      end
      if (grant) begin
        rd_req <= 1'b0;
      end else begin
        rd_req <= (rd_req || want) && !withdraw;
      end
      // A request withdrawn before its grant does not count.
      if (want && !withdraw) begin
        pace <= 2'(PACE - 1);
      end else if (withdraw && rd_req && !grant) begin
        pace <= 2'd0;
      end else if (pace != 2'd0) begin
        pace <= pace - 2'd1;
      end
    end
  end

  assign rd_row = fetch_row[7:0];

  // ROW IN FLIGHT
  assign land = rd_valid && flight_valid;
  // A running input's row is read only after its write is granted (Write before read), so the count at the
  // grant holds that write.
  assign fetch_since = fetch_row - written_from;
  assign fetch_written = written_rows[8] || ((fetch_since[11:8] == 4'd0) && (fetch_since[7:0] < written_rows[7:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 1'b0;
      flight_keep <= 1'b0;
      flight_lo <= 2'd0;
      flight_n <= 2'd0;
      flight_lap <= 4'd0;
      flight_tag <= 1'b0;
      flight_written <= 1'b0;
    end else begin
      if (grant) begin
        flight_valid <= 1'b1;
        flight_keep <= !(cut || force_out || lost);
        flight_lo <= fetch_pos;
        flight_n <= grant_words;
        flight_lap <= fetch_row[11:8];
        flight_tag <= seg_tag;
        flight_written <= fetch_written;
      end else begin
        if (rd_valid) begin
          flight_valid <= 1'b0;
        end
        if (flush) begin
          flight_keep <= 1'b0;
        end
        if (start_merge && flight_valid && !rd_valid) begin
          flight_n <= flight_n + (row_words % 2'd3);
        end
      end
    end
  end

  // ROW REGISTER
  // A row that was not written in this lap leaves as BLACK_WORD: a row of another lap, and a row not
  // written since reset or the last BIST run, whose lap field holds whatever the macro held.
  assign row_word = row_black ? BLACK_WORD : row_data[20 * row_lo +: 20];
  assign push = (row_n != 2'd0) && !take_row && ((32'(fill) < RAB_DEPTH) || take_buf);
  assign row_lo_next = row_lo + 2'(push || take_row);
  assign row_n_next = row_n - 2'(push || take_row);

  clk_gate u_row_gate (
    .clk(clk),
    .enable(land && flight_keep),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  assign row_lap_ok = flight_written && (rd_data[63:60] == flight_lap);

  always_ff @(posedge row_clk) begin
    row_data <= rd_data[59:0];
    row_black <= !row_lap_ok;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_lo <= 2'd0;
      row_n <= 2'd0;
      row_tag <= 1'b0;
    end else if (flush) begin
      row_n <= 2'd0;
      row_lo <= 2'd3;
    end else if (land && flight_keep) begin
      row_lo <= flight_lo;
      row_n <= (start_merge) ? 2'd3 - flight_lo : flight_n;
      row_tag <= flight_tag;
    end else if (start_merge && !flight_valid) begin
      row_lo <= row_lo_next;
      row_n <= 2'd3 - row_lo_next;
    end else begin
      row_lo <= row_lo_next;
      row_n <= row_n_next;
    end
  end

  // READ-AHEAD BUFFER
  for (genvar i = 0; i < RAB_DEPTH; i++) begin : g_word
    clk_gate u_gate (
      .clk(clk),
      .enable(push && (wr_ptr == PTR_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(buf_clk[i])
    );

    logic [19:0] word_q;
    logic        tag_q;

    always_ff @(posedge buf_clk[i]) begin
      word_q <= row_word;
      tag_q <= row_tag;
    end

    assign buf_word[i] = word_q;
    assign buf_tag[i] = tag_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      fill <= '0;
    end else if (flush) begin
      rd_ptr <= wr_ptr;
      fill <= '0;
    end else begin
      if (take_buf) begin
        rd_ptr <= (32'(rd_ptr) == RAB_DEPTH - 1) ? '0 : rd_ptr + 1'b1;
      end
      if (push) begin
        wr_ptr <= (32'(wr_ptr) == RAB_DEPTH - 1) ? '0 : wr_ptr + 1'b1;
      end
      fill <= fill + FILL_BITS'(push) - FILL_BITS'(take_buf);
    end
  end

  // OUTPUT
  assign switch_now = (timer == 4'd1);
  assign black_now = switch_now ? !dec_in_range : pop_black;
  assign expect_tag = switch_now ? dec_tag : pop_tag;
  assign head_valid = (fill != '0) || (row_n != 2'd0);
  assign head_tag = (fill != '0) ? buf_tag[rd_ptr] : row_tag;
  assign head_word = (fill != '0) ? buf_word[rd_ptr] : row_word;
  assign take = pop_tick && !black_now && head_valid && (head_tag == expect_tag);
  assign take_buf = take && (fill != '0);
  assign take_row = take && (fill == '0);
  // A word of another line at the head when a line starts means the stream lost its place.
  assign lost = pop_tick && !black_now && switch_now && head_valid && (head_tag != expect_tag);
  assign underflow_hit = pop_tick && !black_now && !take && !lost;
  assign flush = cut || force_out || lost || (switch_now && !dec_in_range && head_valid);
  assign out_next = take ? head_word : BLACK_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_black <= 1'b1;
      pop_tag <= 1'b0;
    end else begin
      if (switch_now) begin
        pop_tag <= dec_tag;
      end
      pop_black <= black_now || cut || force_out || lost;
    end
  end

  clk_gate u_out_gate (
    .clk(clk),
    .enable(pop_tick),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= BLACK_WORD;
    end else begin
      out_word <= out_next;
    end
  end

  // STATUS
  assign stale_hit = land && flight_keep && !row_lap_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
      underflow <= 1'b0;
    end else if (bus_we && bus_addr == ADDR_A) begin
      stale <= 1'b0;
      underflow <= 1'b0;
    end else begin
      stale <= stale || stale_hit;
      underflow <= underflow || underflow_hit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= 32'd0;
    end else begin
      bus_rdata <= 32'd0;
      if (bus_re && bus_addr == ADDR_A) begin
        bus_rdata[STATUS_A_IN_RANGE] <= dec_in_range;
        bus_rdata[STATUS_A_STALE] <= stale;
        bus_rdata[STATUS_A_UNDERFLOW] <= underflow;
      end
      if (bus_re && bus_addr == ADDR_B) begin
        bus_rdata[STATUS_B_LEAD_LSB +: 11] <= lead_q;
      end
    end
  end

  // CHECKS
  // A landing row finds the row register empty, because a row is asked for only
  // while at most RAB_DEPTH words are held.
  assign collision = land && flight_keep && (row_n_next != 2'd0) && !flush;

  // A stale row lands only from an input that stopped. A running input never leaves its word
  // strobe low in two consecutive cycles; the check counts cycles since the last such pause
  // while the input has a record. 16,384 cycles cover a lead of 700 words and two lines of
  // 4,125 words after a stop, the longest that the reads of a stopped input's records go on. A
  // pause without a record (before the first lock, or after lock is lost) starts no count.
  // Only the assertion reads them.
  logic        in_word_q;
  logic [14:0] since_pause;
  logic        paused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word_q <= 1'b0;
      since_pause <= 15'h4000;
    end else begin
      in_word_q <= in_word;
      if (!in_word && !in_word_q && rec_valid) begin
        since_pause <= 15'd0;
      end else if (!since_pause[14]) begin
        since_pause <= since_pause + 15'd1;
      end
    end
  end

  assign paused = !since_pause[14];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_stale_row: assert (!stale_hit || paused);
      no_underflow: assert (!underflow_hit);
      no_collision: assert (!collision);
    end
  end

endmodule
