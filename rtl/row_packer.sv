// Packs one input's words into SRAM rows and keeps its line-start record.
module row_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // word stream from the tracker
  input  logic [19:0] word,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        line_confirm,
  input  logic [10:0] line_number,
  input  logic        lock_lost,
  // reference and BIST
  input  logic        word_tick,
  input  logic        hold,
  input  logic        records_clear,
  // write port to the scheduler
  output logic        wr_req,
  output logic [7:0]  wr_row,
  output logic [63:0] wr_data,
  input  logic        wr_gnt,
  // line-start record to the read side
  output logic        rec_valid,
  output logic [11:0] rec_row,
  output logic [1:0]  rec_pos,
  output logic [10:0] rec_line,
  output logic [10:0] rec_count,
  // rows written since reset or the last BIST run, to the read side
  output logic [11:0] written_from,
  output logic [8:0]  written_rows
);

  localparam logic [10:0] COUNT_MAX = 11'd2047;

  // WRITE POINTER
  logic        pointer_clk;
  logic [11:0] pointer_row;
  logic [1:0]  pointer_pos;
  logic        row_done;

  assign row_done = word_valid & (pointer_pos == 2'd2);

  clk_gate u_pointer_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_row <= '0;
      pointer_pos <= 2'd0;
    end else if (pointer_pos == 2'd2) begin
      pointer_row <= pointer_row + 12'd1;
      pointer_pos <= 2'd0;
    end else begin
      pointer_pos <= pointer_pos + 2'd1;
    end
  end

  // ROW ASSEMBLY
  logic        slot0_clk;
  logic        slot1_clk;
  logic [19:0] slot0;
  logic [19:0] slot1;
  logic [63:0] row_data;

  clk_gate u_slot0_gate (
    .clk(clk),
    .enable(word_valid & (pointer_pos == 2'd0)),
    .test_enable(scan_en),
    .gated_clk(slot0_clk)
  );

  clk_gate u_slot1_gate (
    .clk(clk),
    .enable(word_valid & (pointer_pos == 2'd1)),
    .test_enable(scan_en),
    .gated_clk(slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0 <= word;
  end

  always_ff @(posedge slot1_clk) begin
    slot1 <= word;
  end

  // Bits 63:60 carry the lap, bits 20p+19:20p the word at position p.
  assign row_data = {pointer_row[11:8], word, slot1, slot0};

  // WRITE PORT
  // One row. A row that completes in cycle c requests from c+1 and is granted by c+4
  // (Scheduling). Three words take at least 4 cycles, so the next row completes in c+4 at
  // the earliest, and wr_gnt frees the port in that same cycle.
  // A row that finds the port still busy is dropped, and the assertion flags it.
  logic head_free;
  logic head_load;

  assign head_free = ~wr_req | wr_gnt;
  assign head_load = row_done & head_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req <= 1'b0;
    end else if (hold) begin
      wr_req <= 1'b0;
    end else begin
      assert (!(row_done && wr_req && !wr_gnt));
      wr_req <= head_load | (wr_req & ~wr_gnt);
    end
  end

  logic head_clk;

  clk_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    wr_row <= pointer_row[7:0];
    wr_data <= row_data;
  end

  // ROWS WRITTEN
  // After reset and after a BIST run no ring row holds this input's words. The rows written since then are
  // written_rows rows from written_from, in pointer order, and every row once written_rows reaches 256. A
  // BIST run ends while hold is high, and the first row that completes after hold falls is written_from.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_from <= '0;
      written_rows <= '0;
    end else if (hold) begin
      written_from <= pointer_row + 12'(row_done);
      written_rows <= '0;
    end else if (wr_gnt && !written_rows[8]) begin
      written_rows <= written_rows + 9'd1;
    end
  end

  // LINE-START RECORD
  // The first word reached the pins two cycles before its word_first, so the count
  // starts with the ticks of the previous cycle and of this one.
  logic        tick_previous;
  logic        pending;
  logic        cancel;
  logic        start;
  logic        confirm;
  logic [10:0] pending_count;
  logic [10:0] pending_step;
  logic [10:0] record_step;
  logic [1:0]  start_ticks;

  assign cancel = lock_lost | records_clear | hold;
  assign start = word_valid & word_first;
  assign confirm = line_confirm & pending & ~cancel;
  assign start_ticks = {1'b0, tick_previous} + {1'b0, word_tick};

  always_comb begin
    if (word_tick && pending_count != COUNT_MAX) begin
      pending_step = pending_count + 11'd1;
    end else begin
      pending_step = pending_count;
    end
  end

  always_comb begin
    if (word_tick && rec_count != COUNT_MAX) begin
      record_step = rec_count + 11'd1;
    end else begin
      record_step = rec_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_previous <= 1'b0;
      pending <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      tick_previous <= word_tick;

      if (cancel) begin
        pending <= 1'b0;
      end else if (start) begin
        pending <= 1'b1;
      end else if (line_confirm) begin
        pending <= 1'b0;
      end

      if (lock_lost || records_clear) begin
        rec_valid <= 1'b0;
      end else if (confirm) begin
        rec_valid <= 1'b1;
      end
    end
  end

  logic        start_clk;
  logic [11:0] start_row;
  logic [1:0]  start_pos;

  clk_gate u_start_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_row <= pointer_row;
    start_pos <= pointer_pos;
  end

  logic pending_clk;

  clk_gate u_pending_gate (
    .clk(clk),
    .enable(start | (word_tick & pending)),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (start) begin
      pending_count <= {9'd0, start_ticks};
    end else begin
      pending_count <= pending_step;
    end
  end

  logic record_clk;

  clk_gate u_record_gate (
    .clk(clk),
    .enable(confirm),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_row <= start_row;
    rec_pos <= start_pos;
    rec_line <= line_number;
  end

  logic count_clk;

  clk_gate u_count_gate (
    .clk(clk),
    .enable(confirm | word_tick),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_count <= '0;
    end else if (confirm) begin
      rec_count <= pending_step;
    end else begin
      rec_count <= record_step;
    end
  end

endmodule
