module tb_tracker_sweep;
  import video_source_pkg::*;

  localparam int LENGTH = 64;
  localparam int NO_FAULT = 44;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic [19:0] word;
  logic        word_valid;
  logic        word_first;
  logic        line_confirm;
  logic [10:0] line_number;
  logic        lock_lost;
  logic [31:0] bus_rdata;

  always #4 clk = ~clk;

  sdi_tracker dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .word(word),
    .word_valid(word_valid),
    .word_first(word_first),
    .line_confirm(line_confirm),
    .line_number(line_number),
    .lock_lost(lock_lost),
    .bus_re(1'b0),
    .bus_addr(10'd0),
    .bus_rdata(bus_rdata)
  );

  // SOURCE
  video_source source = new();
  cadence pace = new();
  bit source_on = 1'b0;
  int sent = 0;

  always @(negedge clk) begin
    bit go;
    go = 1'b0;
    if (source_on && sent < source.words.size()) go = pace.next();
    if (go) begin
      rx_valid <= 1'b1;
      rx_data <= source.words[sent];
      sent++;
    end else begin
      rx_valid <= 1'b0;
      rx_data <= 20'($urandom);
    end
  end

  // MONITOR
  int out_count = 0;
  int first_word_index = -1;
  int confirm_first[$];
  int confirm_number[$];
  int losses_of_lock = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (word_valid) begin
        if (word_first) first_word_index = out_count;
        out_count++;
      end
      if (line_confirm) begin
        confirm_first.push_back(first_word_index);
        confirm_number.push_back(int'(line_number));
      end
      if (lock_lost) losses_of_lock++;
    end
  end

  // FAULTS
  // 0 to 19: LN0 bit k inverted; 20 to 39: LN1 bit k - 20 inverted (bits 19:10 are the Y half)
  function automatic string fault_name(input int fault);
    if (fault < 20) return $sformatf("LN0 bit %0d", fault);
    if (fault < 40) return $sformatf("LN1 bit %0d", fault - 20);
    case (fault)
      40: return "no EAV";
      41: return "no TRS";
      42: return "no prefix";
      43: return "bad XYZ";
      default: return "none";
    endcase
  endfunction

  function automatic int fault_kind(input int fault);
    if (fault < 40) return fault / 10;
    return fault - 36;
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      0: return "LN0 C half";
      1: return "LN0 Y half";
      2: return "LN1 C half";
      3: return "LN1 Y half";
      4: return "no EAV";
      5: return "no TRS";
      6: return "no prefix";
      7: return "bad XYZ";
      default: return "none";
    endcase
  endfunction

  function automatic int fault_flaws(input int fault);
    case (fault)
      40: return NO_EAV;
      41: return NO_TRS;
      42: return NO_PREFIX;
      43: return BAD_XYZ;
      default: return 0;
    endcase
  endfunction

  // TALLY
  int frames = 8;
  int tail = 0;
  int pace_mode = 0;
  int runs = 0;
  int failing_runs = 0;
  int lost_lines = 0;
  int kind_runs[9];
  int kind_failing[9];
  int kind_lost[9];

  // One run: the input starts at the EAV of line first_line (mid = 1: 32 words into the line before
  // it), and line fault_index of the input carries the fault.
  task automatic run_one(input int first_line, input bit mid, input int fault_index, input int fault,
                         input int lines, input int seed);
    int base;
    int first_eav;
    int numbers[$];
    int eav_ok[$];
    int lock_index;
    int previous;
    int distance;
    int lost[$];
    int kind;
    string text;

    source_on = 1'b0;
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    source.clear();
    pace = new(pace_mode, seed);
    sent = 0;
    out_count = 0;
    first_word_index = -1;
    confirm_first.delete();
    confirm_number.delete();
    losses_of_lock = 0;

    base = mid ? (first_line + frames - 2) % frames + 1 : first_line;
    first_eav = mid ? 1 : 0;
    for (int i = 0; i < lines; i++) begin
      int n;
      int flaws;
      logic [19:0] flip0;
      logic [19:0] flip1;
      n = (base - 1 + i) % frames + 1;
      flaws = 0;
      flip0 = '0;
      flip1 = '0;
      if (i == fault_index) begin
        flaws = fault_flaws(fault);
        if (fault < 20) flip0 = 20'(1) << fault;
        else if (fault < 40) flip1 = 20'(1) << (fault - 20);
      end
      source.add_line(n, LENGTH, flaws, -1, flip0, flip1, (mid && i == 0) ? LENGTH / 2 : 0);
      numbers.push_back(n);
      eav_ok.push_back(i >= first_eav && !(i == fault_index && fault >= 40 && fault < 44));
    end

    rst_n = 1'b1;
    @(negedge clk);
    source_on = 1'b1;
    wait (sent == source.words.size());
    repeat (30) @(negedge clk);
    source_on = 1'b0;

    // Lock comes at the first valid EAV whose distance from the previous valid EAV equals the
    // distance before it.
    lock_index = -1;
    previous = -1;
    distance = -1;
    for (int i = 0; i < lines && lock_index < 0; i++) begin
      if (!eav_ok[i]) continue;
      if (previous >= 0) begin
        int d;
        d = source.starts[i] - source.starts[previous];
        if (d == distance && d >= 64 && d <= 4125) lock_index = i;
        distance = d;
      end
      previous = i;
    end

    // From lock on, each line has one line_confirm, at its first word, with its genuine number,
    // except the faulted line; lock is never lost.
    kind = fault_kind(fault);
    runs++;
    kind_runs[kind]++;
    text = "";
    if (lock_index < 0) begin
      text = " no lock expected";
    end else begin
      if (confirm_number.size() != lines - lock_index) begin
        text = {text, $sformatf(" %0d confirms, expected %0d from line %0d of the input;", confirm_number.size(),
                                lines - lock_index, lock_index)};
      end
      for (int i = lock_index; i < lines; i++) begin
        int c;
        c = i - lock_index;
        if (i == fault_index) continue;
        if (c >= confirm_number.size() || confirm_first[c] != source.starts[i] || confirm_number[c] != numbers[i]) begin
          lost.push_back(i);
        end
      end
    end
    if (losses_of_lock != 0) text = {text, $sformatf(" lock lost %0d times;", losses_of_lock)};
    if (lost.size() != 0 || text != "") begin
      string adopted;
      string where;
      failing_runs++;
      kind_failing[kind]++;
      lost_lines += lost.size();
      kind_lost[kind] += lost.size();
      foreach (lost[k]) begin
        int c;
        c = lost[k] - lock_index;
        text = {text, $sformatf(" line %0d (%0d) as %0s;", lost[k], numbers[lost[k]],
                                (c < confirm_number.size()) ? $sformatf("%0d", confirm_number[c]) : "none")};
      end
      adopted = "";
      foreach (confirm_number[c]) adopted = {adopted, $sformatf(" %0d", confirm_number[c])};
      // Lines of the input count from 0, with the genuine number in parentheses.
      where = mid ? " after half a line" : "";
      $display("LOSS frames %0d, first line %0d%0s, fault %0s on line %0d (%0d) of the input, lock at line %0d:%0s adopted from lock:%0s",
               frames, first_line, where, fault_name(fault), fault_index,
               (fault_index >= 0) ? numbers[fault_index] : 0, lock_index, text, adopted);
    end
  endtask

  initial begin
    int seed;
    string mode;

    // +frames=N lines a frame, +tail=N lines after the last faulted line, +starts=eav|mid|both,
    // +cadence=0|1|2 as the cadence class numbers them
    if (!$value$plusargs("frames=%d", frames)) frames = 8;
    if (!$value$plusargs("tail=%d", tail)) tail = frames + 3;
    if (!$value$plusargs("starts=%s", mode)) mode = "both";
    if (!$value$plusargs("cadence=%d", pace_mode)) pace_mode = 0;
    seed = frames * 1000;
    for (int mid = 0; mid < 2; mid++) begin
      if (mid == 0 && mode == "mid") continue;
      if (mid == 1 && mode == "eav") continue;
      for (int first_line = 1; first_line <= frames; first_line++) begin
        int first_eav;
        int first_one;
        int fault_end;
        int lines;
        // Faults from the first EAV to line 3 of the frame after the first whole frame in lock
        // (lock at the third EAV when no fault delays it).
        first_eav = mid;
        first_one = first_eav + 2;
        while ((first_line - 1 + first_one - first_eav) % frames != 0) first_one++;
        fault_end = first_one + frames + 2;
        lines = fault_end + 1 + tail;
        run_one(first_line, mid[0], -1, NO_FAULT, lines, seed++);
        for (int fault_index = first_eav; fault_index <= fault_end; fault_index++) begin
          for (int fault = 0; fault < NO_FAULT; fault++) begin
            run_one(first_line, mid[0], fault_index, fault, lines, seed++);
          end
        end
      end
    end
    for (int k = 0; k < 9; k++) begin
      if (kind_runs[k] == 0) continue;
      $display("frames %0d, %0s: %0d runs, %0d lose lines, %0d lines lost", frames, kind_name(k), kind_runs[k],
               kind_failing[k], kind_lost[k]);
    end
    $display("tb_tracker_sweep: frames %0d, %0d runs, %0d lose lines, %0d lines lost", frames, runs, failing_runs,
             lost_lines);
    if (failing_runs != 0) $fatal(1, "tb_tracker_sweep FAILED");
    $display("tb_tracker_sweep PASS");
    $finish;
  end

endmodule
