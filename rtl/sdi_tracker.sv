// Timing tracker of one HD-SDI input.
module sdi_tracker #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // receive PHY
  input  logic [19:0] rx_data,
  input  logic        rx_valid,
  // word stream to the packer
  output logic [19:0] word,
  output logic        word_valid,
  output logic        word_first,
  output logic        line_confirm,
  output logic [10:0] line_number,
  output logic        lock_lost,
  // register bus
  input  logic        bus_re,
  input  logic [9:0]  bus_addr,
  output logic [31:0] bus_rdata
);

  // Word counts: while unlocked, 1 is the word after the last valid XYZ, so the next XYZ
  // reads the distance; while locked, 1 is the first EAV word and L the last word.
  localparam logic [12:0] COUNT_FIRST = 13'd1;
  localparam logic [12:0] COUNT_XYZ = 13'd4;
  localparam logic [12:0] COUNT_AFTER_XYZ = 13'd5;
  localparam logic [12:0] LINE_MIN = 13'd64;
  localparam logic [12:0] LINE_MAX = 13'd4125;
  localparam logic [12:0] IDLE_LIMIT = 13'd6700;
  localparam logic [10:0] LINE_ONE = 11'd1;
  localparam logic [10:0] LINE_TWO = 11'd2;
  localparam logic [9:0]  ADDR_A = xpt_pkg::ADDR_STATUS_A + 10'(INDEX);
  localparam logic [9:0]  ADDR_B = xpt_pkg::ADDR_STATUS_B + 10'(INDEX);

  // INPUT REGISTER
  logic [19:0] rx_word;
  logic        rx_word_valid;

  always_ff @(posedge clk) begin
    rx_word <= rx_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_word_valid <= 1'b0;
    end else begin
      rx_word_valid <= rx_valid;
    end
  end

  // WORD CLASSES
  logic [9:0] rx_y;
  logic [9:0] rx_c;
  logic       rx_ones;
  logic       rx_zeros;
  logic       xyz_protected;
  logic       xyz_valid;
  logic       ln_form;
  logic       ln1_form;

  assign rx_y = rx_word[19:10];
  assign rx_c = rx_word[9:0];
  assign rx_ones = &rx_word;
  assign rx_zeros = ~|rx_word;

  // XYZ: 1 F V H P3 P2 P1 P0 0 0
  assign xyz_protected = (rx_y[5] == (rx_y[7] ^ rx_y[6]))
                       & (rx_y[4] == (rx_y[8] ^ rx_y[6]))
                       & (rx_y[3] == (rx_y[8] ^ rx_y[7]))
                       & (rx_y[2] == (rx_y[8] ^ rx_y[7] ^ rx_y[6]));
  assign xyz_valid = rx_y[9] & xyz_protected & (rx_y[1:0] == 2'b00) & (rx_c == rx_y);

  assign ln_form = (rx_y[9] ^ rx_y[8]) & (rx_y[1:0] == 2'b00) & (rx_c[9] ^ rx_c[8]) & (rx_c[1:0] == 2'b00);
  assign ln1_form = ln_form & (rx_y[8:6] == 3'b000) & (rx_c[8:6] == 3'b000);

  // TRS PREFIX
  logic after_ones;
  logic after_ones_zero;
  logic after_prefix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_ones <= 1'b0;
      after_ones_zero <= 1'b0;
      after_prefix <= 1'b0;
    end else if (rx_word_valid) begin
      after_ones <= rx_ones;
      after_ones_zero <= after_ones & rx_zeros;
      after_prefix <= after_ones_zero & rx_zeros;
    end
  end

  // WORD STAGE
  logic        word_clk;
  logic [19:0] word_q;
  logic        valid_q;
  logic        ones_q;
  logic        eav_q;
  logic        ln_q;
  logic        ln1_q;

  clk_gate u_word_gate (
    .clk(clk),
    .enable(rx_word_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= rx_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ones_q <= 1'b0;
      eav_q <= 1'b0;
      ln_q <= 1'b0;
      ln1_q <= 1'b0;
    end else begin
      valid_q <= rx_word_valid;
      ones_q <= rx_word_valid & rx_ones;
      eav_q <= rx_word_valid & after_prefix & xyz_valid & rx_y[6];
      ln_q <= ln_form;
      ln1_q <= ln1_form;
    end
  end

  // IDLE TIMEOUT
  logic [12:0] idle_count;
  logic        timeout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      timeout <= 1'b0;
    end else begin
      timeout <= !rx_word_valid && idle_count == IDLE_LIMIT - 13'd1;
      if (rx_word_valid) begin
        idle_count <= '0;
      end else if (idle_count != IDLE_LIMIT) begin
        idle_count <= idle_count + 13'd1;
      end
    end
  end

  // LOCK
  logic        locked;
  logic [12:0] count;
  logic [12:0] length;
  logic        have_eav;
  logic        have_length;
  logic        previous_bad;
  logic        current_bad;

  logic        count_first;
  logic        count_xyz;
  logic        count_end;
  logic        count_full;
  logic        length_in_range;
  logic        lock_gain;
  logic        line_check;
  logic        stray;
  logic        lose_line;
  logic        lose;
  logic        restart;
  logic        measure;
  logic [12:0] count_next;

  assign count_first = count == COUNT_FIRST;
  assign count_xyz = count == COUNT_XYZ;
  assign count_end = count == length;
  assign count_full = &count;
  assign length_in_range = count >= LINE_MIN && count <= LINE_MAX;

  assign lock_gain = eav_q & ~locked & have_length & count_end & length_in_range;
  assign line_check = valid_q & locked & count_xyz;
  assign stray = eav_q & locked & ~count_xyz;
  assign lose_line = (line_check & ~eav_q & current_bad) | (stray & previous_bad);
  assign lose = locked & (lose_line | timeout);
  assign restart = eav_q & (~locked | lose_line) & ~lock_gain;
  assign measure = eav_q & ~locked & have_eav & ~lock_gain;

  always_comb begin
    if (lock_gain) begin
      count_next = COUNT_AFTER_XYZ;
    end else if (restart || (locked && count_end)) begin
      count_next = COUNT_FIRST;
    end else if (count_full) begin
      count_next = count;
    end else begin
      count_next = count + 13'd1;
    end
  end

  logic count_clk;

  clk_gate u_count_gate (
    .clk(clk),
    .enable(valid_q),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  logic length_clk;

  clk_gate u_length_gate (
    .clk(clk),
    .enable(measure),
    .test_enable(scan_en),
    .gated_clk(length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= '0;
    end else begin
      length <= count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      lock_lost <= 1'b0;
      have_eav <= 1'b0;
      have_length <= 1'b0;
      previous_bad <= 1'b0;
      current_bad <= 1'b0;
    end else begin
      lock_lost <= lose;

      if (lock_gain) begin
        locked <= 1'b1;
      end else if (lose) begin
        locked <= 1'b0;
      end

      // A stray EAV that ends lock starts the next measurement.
      if (timeout || (lose_line && !stray)) begin
        have_eav <= 1'b0;
      end else if (restart) begin
        have_eav <= 1'b1;
      end

      if (timeout || lose_line) begin
        have_length <= 1'b0;
      end else if (measure) begin
        have_length <= 1'b1;
      end

      if (lock_gain) begin
        previous_bad <= 1'b0;
        current_bad <= 1'b0;
      end else if (line_check) begin
        previous_bad <= current_bad;
        current_bad <= ~eav_q;
      end else if (stray) begin
        current_bad <= 1'b1;
      end
    end
  end

  // WORD STREAM
  assign word = word_q;
  assign word_valid = valid_q;
  assign word_first = valid_q & (locked ? count_first : ones_q);

  // LINE NUMBER WORDS
  logic [1:0]  ln_step;
  logic        line_event;
  logic        event_eav;
  logic [6:0]  ln_low;
  logic        ln0_valid;
  logic [10:0] received;
  logic        received_valid;
  logic        received_ready;

  assign line_event = locked ? line_check : eav_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ln_step <= 2'd0;
      event_eav <= 1'b0;
      ln0_valid <= 1'b0;
      received_valid <= 1'b0;
      received_ready <= 1'b0;
    end else begin
      received_ready <= valid_q & ~line_event & (ln_step == 2'd2);
      if (valid_q) begin
        if (line_event) begin
          ln_step <= 2'd1;
          event_eav <= eav_q;
        end else if (ln_step == 2'd1) begin
          ln_step <= 2'd2;
          ln0_valid <= ln_q;
        end else if (ln_step == 2'd2) begin
          ln_step <= 2'd0;
          received_valid <= event_eav & ln0_valid & ln1_q;
        end
      end
    end
  end

  // L6:L0 in LN0 bits 8:2, L10:L7 in LN1 bits 5:2, both of the Y half
  always_ff @(posedge clk) begin
    if (valid_q && !line_event && ln_step == 2'd1) begin
      ln_low <= word_q[18:12];
    end
    if (valid_q && !line_event && ln_step == 2'd2) begin
      received <= {word_q[15:12], ln_low};
    end
  end

  // LINE NUMBER ADOPTION
  // A number is sure when two sources agree on it: the received number and the prediction, or the
  // received numbers of this line and of the previous line or the one before it. A prediction from a
  // sure number is sure once the last line is known. With one fault, a sure number is the line's
  // genuine number, and the last line is learned only from sure numbers.
  logic [10:0] predicted;
  logic        numbered;          // a line number was adopted since reset, so the prediction has a source
  logic [10:0] previous_next;
  logic        previous_counted;  // previous_next is the count from before an unconfirmed 1
  logic        previous_last;
  logic        previous_differs;
  logic        previous_sure;
  logic [10:0] previous_received;
  logic [10:0] two_next;          // the received number of the line before the previous one, plus two
  logic        two_valid;
  logic        two_sure;
  logic [10:0] before_line;       // the number adopted on the line before the previous one
  logic [10:0] last_line;
  logic        last_known;
  logic        prepare;

  logic        previous_valid;
  logic        received_one;
  logic        received_two;
  logic        match_predicted;
  logic        match_previous;
  logic        match_two;
  logic        counted_next;
  logic        follows_missing;
  logic        one_unconfirmed;
  logic        adopt_received;
  logic        adopt_sure;
  logic        number_sure;
  logic        learn_from_two;

  assign received_one = received == LINE_ONE;
  assign received_two = received == LINE_TWO;
  assign match_predicted = received == predicted;
  // After a line whose valid number differed from its prediction, the received number is taken when it
  // continues the previous line's received number, or the received number of the line before that one.
  assign match_previous = (received == previous_next) | (received_one & previous_last);
  assign match_two = two_valid & (received == two_next);
  // The count from before an unconfirmed 1 is never sure, whichever term takes it.
  assign counted_next = previous_counted & (received == previous_next);
  // Before the last line is learned, the prediction of a line without a valid number may be
  // wrong; with one error, a valid number after such a line is genuine.
  assign follows_missing = ~previous_valid & ~last_known;
  // A received 1 adopted only because the last line is not yet learned is not confirmed.
  assign one_unconfirmed = received_valid & received_one & ~last_known & ~match_predicted
                         & ~(previous_differs & match_previous);
  assign adopt_received = received_valid
                        & (match_predicted
                           | (previous_differs & (match_previous | match_two | received_two))
                           | follows_missing
                           | ((received_one | received_two) & ~last_known));
  // With one fault, a valid 2 after a line whose valid number differed from its prediction follows a
  // frame wrap. Before the last line is learned, a 1 or a 2 may follow a wrap that the prediction does
  // not know, also after a line 1 whose errored number reads the prediction; a 1 or a 2 taken for that
  // reason alone is not sure.
  assign adopt_sure = (match_predicted & numbered)
                    | (previous_differs & ~counted_next & (match_previous | match_two | received_two));
  // A prediction taken with the last line known continues a sure number.
  assign number_sure = adopt_received ? adopt_sure : (previous_sure & last_known);

  // A sure 2 makes the previous line line 1, so the line before it is the frame's last line.
  assign learn_from_two = locked & adopt_received & adopt_sure & received_two & two_sure;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_confirm <= 1'b0;
      prepare <= 1'b0;
      numbered <= 1'b0;
      previous_valid <= 1'b0;
      previous_differs <= 1'b0;
      previous_counted <= 1'b0;
      previous_last <= 1'b0;
      previous_sure <= 1'b0;
      two_valid <= 1'b0;
      two_sure <= 1'b0;
      last_known <= 1'b0;
    end else begin
      line_confirm <= received_ready & locked;
      prepare <= received_ready;
      if (received_ready) begin
        numbered <= 1'b1;
        previous_valid <= received_valid;
        // The prediction after reset has no source, so no number differs from it.
        previous_differs <= received_valid & ~match_predicted & numbered;
        previous_counted <= one_unconfirmed;
        previous_last <= last_known & (received == last_line);
        previous_sure <= number_sure;
        two_valid <= previous_valid;
        two_sure <= previous_sure;
      end
      // Leaving lock forgets the last line: the input may come back in another format.
      if (lose) begin
        last_known <= 1'b0;
      end else if (received_ready && learn_from_two) begin
        last_known <= 1'b1;
      end
    end
  end

  logic number_clk;

  clk_gate u_number_gate (
    .clk(clk),
    .enable(received_ready),
    .test_enable(scan_en),
    .gated_clk(number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
      previous_next <= '0;
      previous_received <= '0;
      two_next <= '0;
      before_line <= '0;
      last_line <= '0;
    end else begin
      line_number <= adopt_received ? received : predicted;
      // After an unconfirmed 1 the next line may continue the count from before it.
      previous_next <= (one_unconfirmed ? predicted : received) + 11'd1;
      previous_received <= received;
      two_next <= previous_received + 11'd2;
      before_line <= line_number;
      if (learn_from_two) begin
        last_line <= before_line;
      end
    end
  end

  logic predict_clk;

  clk_gate u_predict_gate (
    .clk(clk),
    .enable(prepare),
    .test_enable(scan_en),
    .gated_clk(predict_clk)
  );

  always_ff @(posedge predict_clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted <= LINE_ONE;
    end else if (last_known && line_number == last_line) begin
      predicted <= LINE_ONE;
    end else begin
      predicted <= line_number + 11'd1;
    end
  end

  // STATUS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else if (bus_re && bus_addr == ADDR_A) begin
      bus_rdata <= {locked, 20'd0, line_number};
    end else if (bus_re && bus_addr == ADDR_B) begin
      bus_rdata <= {19'd0, length};
    end else begin
      bus_rdata <= '0;
    end
  end

endmodule
