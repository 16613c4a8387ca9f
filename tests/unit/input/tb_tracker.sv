module tb_tracker;
  import video_source_pkg::*;

  localparam int INDEX = 5;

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
  logic        bus_re = 1'b0;
  logic [9:0]  bus_addr = '0;
  logic [31:0] bus_rdata;

  always #4 clk = ~clk;

  sdi_tracker #(
    .INDEX(INDEX)
  ) dut (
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
    .bus_re(bus_re),
    .bus_addr(bus_addr),
    .bus_rdata(bus_rdata)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;
  int failures[string];

  function automatic void check(input bit ok, input string id, input string message);
    checks++;
    if (!ok) begin
      errors++;
      failures[id] = failures.exists(id) ? failures[id] + 1 : 1;
      if (failures[id] <= 5) $display("FAIL %s: %s", id, message);
    end
  endfunction

  // SOURCE
  int cycle = 0;
  video_source source = new();
  cadence pace = new();
  bit source_on = 1'b0;
  int sent = 0;
  int pin_cycle[$];

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    bit go;
    go = 1'b0;
    if (source_on && sent < source.words.size()) go = pace.next();
    if (go) begin
      rx_valid <= 1'b1;
      rx_data <= source.words[sent];
      pin_cycle.push_back(cycle);
      sent++;
    end else begin
      rx_valid <= 1'b0;
      rx_data <= 20'($urandom);
    end
  end

  // MONITOR
  typedef struct {
    int cycle;
    int number;
    int first;
    int words_before;
    int predicted;
  } confirm_t;

  int out_count = 0;
  int first_index[$];
  confirm_t confirms[$];
  int lost_cycle[$];
  int lost_words[$];
  string scenario = "";

  always @(negedge clk) begin
    int words_before;
    if (rst_n) begin
      words_before = out_count;
      if (word_valid) begin
        check(out_count < source.words.size(), "stream", "word beyond the source");
        if (out_count < source.words.size()) begin
          check(word == source.words[out_count], "stream", $sformatf("%s word %0d differs", scenario, out_count));
          check(cycle == pin_cycle[out_count] + 2, "latency",
                $sformatf("%s word %0d at the packer %0d cycles after the pins", scenario, out_count,
                          cycle - pin_cycle[out_count]));
        end
        if (word_first) first_index.push_back(out_count);
        out_count++;
      end
      if (line_confirm) begin
        // the prediction register still holds this line's prediction
        confirms.push_back('{cycle, int'(line_number), (first_index.size() > 0) ? first_index[$] : -1,
                             words_before, int'(dut.predicted)});
      end
      if (lock_lost) begin
        lost_cycle.push_back(cycle);
        lost_words.push_back(out_count);
      end
    end
  end

  // SCENARIO TASKS
  task automatic start(input string name, input int mode, input int seed);
    scenario = name;
    source_on = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    source.clear();
    pace = new(mode, seed);
    sent = 0;
    pin_cycle.delete();
    out_count = 0;
    first_index.delete();
    confirms.delete();
    lost_cycle.delete();
    lost_words.delete();
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic play(input int extra);
    source_on = 1'b1;
    wait (sent == source.words.size());
    repeat (extra) @(negedge clk);
    source_on = 1'b0;
  endtask

  task automatic bus_read(input logic [9:0] address, output logic [31:0] data);
    @(negedge clk);
    check(bus_rdata == 32'd0, "bus", "read data not zero before the read");
    bus_re = 1'b1;
    bus_addr = address;
    @(negedge clk);
    bus_re = 1'b0;
    bus_addr = 10'h3FF;
    data = bus_rdata;
    @(negedge clk);
    check(bus_rdata == 32'd0, "bus", "read data not zero after the read");
  endtask

  task automatic check_status(input string id, input bit locked, input int number, input int length);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] other;
    bus_read(10'(INDEX), a);
    bus_read(10'(32 + INDEX), b);
    bus_read(10'(INDEX + 1), other);
    check(a[31] == locked, id, $sformatf("%s STATUS_A locked %0d, expected %0d", scenario, a[31], locked));
    if (number >= 0) begin
      check(a[10:0] == 11'(number), id, $sformatf("%s STATUS_A line %0d, expected %0d", scenario, a[10:0], number));
    end
    check(a[30:11] == '0, "bus", $sformatf("%s STATUS_A bits 30:11 not zero", scenario));
    check(b[12:0] == 13'(length), id, $sformatf("%s STATUS_B %0d, expected %0d", scenario, b[12:0], length));
    check(b[31:13] == '0, "bus", $sformatf("%s STATUS_B bits 31:13 not zero", scenario));
    check(other == 32'd0, "bus", $sformatf("%s other input's address answered", scenario));
  endtask

  // Confirm i must name the line whose EAV its latest word_first marked, after that line's LN1
  // passed, with the expected number. A negative number is not checked.
  task automatic check_confirm(input string id, input int i, input int line, input int number);
    check(confirms[i].first == source.starts[line], id,
          $sformatf("%s confirm %0d: word_first at word %0d, line %0d starts at %0d", scenario, i,
                    confirms[i].first, line, source.starts[line]));
    check(confirms[i].words_before >= source.starts[line] + 6, id,
          $sformatf("%s confirm %0d before LN1 passed", scenario, i));
    if (number >= 0) begin
      check(confirms[i].number == number, id,
            $sformatf("%s source line %0d (number %0d) confirmed as %0d, expected %0d", scenario, line,
                      source.numbers[line], confirms[i].number, number));
    end
  endtask

  task automatic check_confirms(input string id, input int first_line, input int last_line, input int numbers[$]);
    int expected;
    expected = last_line - first_line + 1;
    check(confirms.size() == expected, id,
          $sformatf("%s %0d confirms, expected %0d", scenario, confirms.size(), expected));
    foreach (confirms[i]) begin
      if (first_line + i > last_line) break;
      check_confirm(id, i, first_line + i, numbers[first_line + i]);
    end
  endtask

  // SCENARIOS
  task automatic lock_on(input string id, input int length, input int mode);
    int numbers[$];
    start($sformatf("lock %0d", length), mode, 17);
    for (int i = 0; i < 6; i++) begin
      source.add_line(41 + i, length, (i == 1) ? ADF : 0);
    end
    play(30);
    numbers = source.numbers;
    // Lock at the third EAV, then every line.
    check_confirms(id, 2, 5, numbers);
    check(lost_cycle.size() == 0, id, $sformatf("%s lock lost", scenario));
    check_status(id, 1'b1, 46, length);
  endtask

  task automatic no_lock(input string id, input int length);
    start($sformatf("no lock %0d", length), 0, 3);
    for (int i = 0; i < 5; i++) begin
      source.add_line(100 + i, length);
    end
    play(30);
    check(confirms.size() == 0, id, $sformatf("%s confirmed %0d lines", scenario, confirms.size()));
    check_status(id, 1'b0, -1, length);
  endtask

  task automatic format_change();
    int relock;
    int numbers[$];
    start("format change", 0, 5);
    for (int i = 0; i < 5; i++) source.add_line(200 + i, 2200);
    for (int i = 0; i < 7; i++) source.add_line(205 + i, 2640);
    play(30);
    numbers = source.numbers;
    check(lost_cycle.size() == 1, "format", $sformatf("%s lock lost %0d times", scenario, lost_cycle.size()));
    if (lost_cycle.size() == 1) begin
      check(lost_words[0] > source.starts[5] && lost_words[0] <= source.starts[5] + 2 * 2200 + 8, "format",
            $sformatf("%s lock lost at word %0d, change at %0d", scenario, lost_words[0], source.starts[5]));
      relock = 5;
      while (relock < source.starts.size() && source.starts[relock] < lost_words[0]) relock++;
      relock += 2;
      foreach (confirms[i]) begin
        if (confirms[i].cycle > lost_cycle[0]) begin
          int line;
          line = source.line_at(confirms[i].first);
          check(line == relock, "format", $sformatf("%s first confirm after the change at line %0d, expected %0d",
                                                     scenario, line, relock));
          check(confirms.size() - i == source.starts.size() - relock, "format",
                $sformatf("%s %0d confirms after relock, expected %0d", scenario, confirms.size() - i,
                          source.starts.size() - relock));
          for (int j = i; j < confirms.size(); j++) begin
            line = relock + j - i;
            check(line < source.starts.size() && confirms[j].first == source.starts[line]
                  && confirms[j].number == numbers[line], "format",
                  $sformatf("%s confirm %0d after relock wrong", scenario, j));
          end
          break;
        end
      end
    end
    check_status("format", 1'b1, 211, 2640);
  endtask

  task automatic valid_stop();
    int stop;
    start("valid stop", 0, 9);
    for (int i = 0; i < 4; i++) source.add_line(300 + i, 2200);
    source.add_line(304, 500);
    play(0);
    stop = pin_cycle[$] + 1;
    repeat (6800) @(negedge clk);
    check(lost_cycle.size() == 1, "stop", $sformatf("%s lock lost %0d times", scenario, lost_cycle.size()));
    if (lost_cycle.size() == 1) begin
      check(lost_cycle[0] == stop + 6700 + 2, "stop",
            $sformatf("%s lock lost %0d cycles after the first idle cycle at the pins", scenario,
                      lost_cycle[0] - stop));
    end
    check_status("stop", 1'b0, 304, 2200);
  endtask

  task automatic flywheel();
    int numbers[$];
    start("flywheel", 0, 11);
    for (int i = 0; i < 10; i++) begin
      int flaws;
      flaws = 0;
      if (i == 4) flaws = BAD_XYZ;
      if (i == 6) flaws = NO_EAV;
      if (i == 8) flaws = BAD_LN0;
      source.add_line(500 + i, 2200, flaws);
    end
    play(30);
    numbers = source.numbers;
    check_confirms("flywheel", 2, 9, numbers);
    check(lost_cycle.size() == 0, "flywheel", $sformatf("%s lock lost", scenario));
    check_status("flywheel", 1'b1, 509, 2200);
  endtask

  // The EAV that gains lock has an LN0 of 3FF: its record still starts at the EAV.
  task automatic ones_at_lock();
    int numbers[$];
    start("LN0 of 3FF at lock", 0, 15);
    for (int i = 0; i < 5; i++) source.add_line(41 + i, 2200, (i == 2) ? LN0_ONES : 0);
    play(30);
    numbers = source.numbers;
    check_confirms("ones at lock", 2, 4, numbers);
  endtask

  task automatic two_bad_lines();
    start("two bad lines", 0, 13);
    for (int i = 0; i < 8; i++) source.add_line(600 + i, 2200, (i == 4 || i == 5) ? BAD_XYZ : 0);
    play(30);
    check(lost_cycle.size() == 1, "bad lines", $sformatf("%s lock lost %0d times", scenario, lost_cycle.size()));
    if (lost_cycle.size() == 1) begin
      check(lost_words[0] > source.starts[5] + 3 && lost_words[0] < source.starts[5] + 8, "bad lines",
            $sformatf("%s lock lost at word %0d, second bad XYZ at %0d", scenario, lost_words[0],
                      source.starts[5] + 3));
    end
    check_status("bad lines", 1'b0, -1, 2200);
  endtask

  // Lines of 64 words in frames of 1,125 lines: an LN0 bit error at line 300, a jump of
  // the source's numbers, a missing EAV at line 1, and line 3 reading 1.
  task automatic line_numbers();
    int expect_numbers[$];
    int frame;
    start("line numbers", 0, 21);
    for (int n = 1100; n <= 1125; n++) begin
      source.add_line(n, 64);
      expect_numbers.push_back(n);
    end
    for (frame = 0; frame < 2; frame++) begin
      for (int n = 1; n <= 1125; n++) begin
        int flaws;
        int shown;
        int expected;
        flaws = 0;
        shown = n;
        expected = n;
        if (frame == 0 && n == 300) flaws = LN0_LOW_BIT;
        if (frame == 1 && n == 1) flaws = NO_EAV;
        if (frame == 0 && n == 3) shown = 1;
        if (frame == 0 && n >= 500 && n < 510) continue;
        if (frame == 0 && n == 510) expected = 500;
        source.add_line(n, 64, flaws, shown);
        expect_numbers.push_back(expected);
      end
    end
    for (int n = 1; n <= 3; n++) begin
      source.add_line(n, 64);
      expect_numbers.push_back(n);
    end
    play(30);
    check_confirms("case 1", 2, source.starts.size() - 1, expect_numbers);
    check(lost_cycle.size() == 0, "case 1", $sformatf("%s lock lost", scenario));
    check_status("case 1", 1'b1, 3, 64);
  endtask

  // Frames of 8 lines: the first EAV is line 1's and lock comes at line 3's. LN0 bit 14 (L2) of the
  // first line 5 is inverted, so it reads a valid 1 before the last line is learned. Only that line
  // may be lost. The errored 1 teaches no last line: the next line 1 is predicted 9 and adopts its 1.
  task automatic ln_error_before_learning();
    int expect_numbers[$];
    start("LN error before the last line is learned", 0, 23);
    for (int i = 0; i < 19; i++) begin
      int n;
      n = i % 8 + 1;
      source.add_line(n, 120, 0, -1, (i == 4) ? 20'h04000 : 20'h00000);
      expect_numbers.push_back((i == 4) ? -1 : n);
    end
    play(30);
    check_confirms("LN error", 2, 18, expect_numbers);
    check(lost_cycle.size() == 0, "LN error", $sformatf("%s lock lost", scenario));
    if (confirms.size() == 17) begin
      check(confirms[6].predicted == 9, "LN error",
            $sformatf("%s second line 1 predicted %0d, expected 9", scenario, confirms[6].predicted));
      check(confirms[14].predicted == 1, "LN error",
            $sformatf("%s third line 1 predicted %0d, expected 1", scenario, confirms[14].predicted));
    end
  endtask

  // Frames of 8 lines: the input starts in the middle of line 2, so its first EAV is line 3's and lock
  // comes at line 5's. The first line 1 in lock has blanking in place of its TRS words and keeps its
  // LN words. Only that line may be lost, and the line 2 after it adopts 2. Once the last line is
  // learned, the third line 1 loses its TRS words too and keeps its number.
  task automatic line_one_without_trs();
    int expect_numbers[$];
    start("line 1 without TRS", 0, 29);
    source.add_line(2, 120, 0, -1, '0, '0, 60);
    expect_numbers.push_back(2);
    for (int i = 0; i < 25; i++) begin
      int n;
      n = (i + 2) % 8 + 1;
      source.add_line(n, 120, (i == 6 || i == 22) ? NO_TRS : 0);
      expect_numbers.push_back((i == 6) ? -1 : n);
    end
    play(30);
    check_confirms("line 1 TRS", 3, 25, expect_numbers);
    check(lost_cycle.size() == 0, "line 1 TRS", $sformatf("%s lock lost", scenario));
  endtask

  // The input sends 300-word lines in frames of 8 from line 5 on, locks at line 7, learns the last
  // line 8 and is cut 150 words into the third line 4. It goes on 100 words into line 2 of 320-word
  // lines in frames of 12, every LN word clean. It leaves lock once and locks again at the third EAV
  // after the loss, and from there every line keeps its number (line 9 adopts 9, line 1 adopts 1).
  task automatic format_change_numbers();
    int relock;
    int lines;
    start("format change with clean LN words", 0, 31);
    for (int i = 0; i < 15; i++) source.add_line((i + 4) % 8 + 1, 300);
    source.add_line(4, 300, 0, -1, '0, '0, 0, 150);
    source.add_line(2, 320, 0, -1, '0, '0, 100);
    for (int i = 0; i < 25; i++) source.add_line((i + 2) % 12 + 1, 320);
    play(30);
    lines = source.starts.size();
    check(lost_cycle.size() == 1, "format LN", $sformatf("%s lock lost %0d times", scenario, lost_cycle.size()));
    check(confirms.size() > 14, "format LN", $sformatf("%s %0d confirms", scenario, confirms.size()));
    if (lost_cycle.size() == 1 && confirms.size() > 14) begin
      for (int i = 0; i < 14; i++) check_confirm("format LN", i, i + 2, source.numbers[i + 2]);
      check(confirms[10].predicted == 1, "format LN",
            $sformatf("%s last line not learned before the change (line 1 predicted %0d)", scenario,
                      confirms[10].predicted));
      relock = 16;
      while (relock < lines && source.starts[relock] < lost_words[0]) relock++;
      relock += 2;
      check(source.numbers[relock] == 6 && source.lengths[relock] == 320, "format LN",
            $sformatf("%s relock expected at line 6 of the new format", scenario));
      for (int i = 0; i < confirms.size(); i++) begin
        if (confirms[i].cycle > lost_cycle[0]) begin
          check(confirms.size() - i == lines - relock, "format LN",
                $sformatf("%s %0d confirms after the loss, expected %0d", scenario, confirms.size() - i,
                          lines - relock));
          for (int j = i; j < confirms.size() && relock + j - i < lines; j++) begin
            check_confirm("format LN", j, relock + j - i, source.numbers[relock + j - i]);
          end
          break;
        end
      end
    end
  endtask

  // One LN0 bit of the Y half inverted (or the flaws given) on one line of 300-word lines; every LN
  // word stays valid. The input starts at the EAV of line first (half = 1: 150 words into the line
  // before it). Every line_confirm from line lock of the input on carries the genuine number, except
  // on line fault.
  task automatic ln_case(input string id, input int frames, input int first, input bit half, input int fault,
                         input logic [19:0] flip, input int lock, input int lines, input int seed,
                         input int flaws = 0);
    int expect_numbers[$];
    start(id, 0, seed);
    for (int i = 0; i < lines; i++) begin
      int n;
      n = (first - 1 + i - half + frames) % frames + 1;
      source.add_line(n, 300, (i == fault) ? flaws : 0, -1, (i == fault) ? flip : 20'h00000, '0,
                      (half && i == 0) ? 150 : 0);
      expect_numbers.push_back((i == fault) ? -1 : n);
    end
    play(30);
    check_confirms(id, lock, lines - 1, expect_numbers);
    check(lost_cycle.size() == 0, id, $sformatf("%s lock lost", scenario));
  endtask

  // Frames of 8, lock at line 3. The next line 1 reads 5 (L2 inverted). Line 2 adopts 2 and
  // teaches the last line 8, so the line 1 after it is predicted 1.
  task automatic ln_case_1();
    ln_case("LN case 1", 8, 1, 1'b0, 8, 20'h04000, 2, 19, 41);
    if (confirms.size() == 17) begin
      check(confirms[14].predicted == 1, "LN case 1",
            $sformatf("%s third line 1 predicted %0d, expected 1", scenario, confirms[14].predicted));
    end
  endtask

  // Frames of 8, lock at line 3. The next line 1 is clean and unconfirmed. Line 2 reads 10 (L3
  // inverted), the count from before the 1. Line 3 adopts 3.
  task automatic ln_case_2();
    ln_case("LN case 2", 8, 1, 1'b0, 9, 20'h08000, 2, 19, 43);
  endtask

  // Frames of 8, the first EAV is line 7's and reads 3 (L2 inverted); lock at line 1.
  task automatic ln_case_3();
    ln_case("LN case 3", 8, 7, 1'b1, 1, 20'h04000, 3, 22, 47);
  endtask

  // Frames of 8, the first EAV is line 8's and reads 12 (L2 inverted); lock at line 2.
  task automatic ln_case_4();
    ln_case("LN case 4", 8, 8, 1'b0, 0, 20'h04000, 2, 20, 53);
  endtask

  // Frames of 3, the lock line 3 reads 1 (L1 inverted).
  task automatic ln_case_5();
    ln_case("LN case 5", 3, 1, 1'b0, 2, 20'h02000, 2, 15, 59);
  endtask

  // Frames of 8, lock at line 3. The next line 1 reads 9 (L3 inverted), which is its prediction, so
  // it adopts 9. Line 2 adopts 2, which is not sure, so the last line is learned one frame later.
  task automatic ln_case_6();
    ln_case("LN case 6", 8, 1, 1'b0, 8, 20'h08000, 2, 27, 61);
    if (confirms.size() == 25) begin
      check(confirms[22].predicted == 1, "LN case 6",
            $sformatf("%s fourth line 1 predicted %0d, expected 1", scenario, confirms[22].predicted));
    end
  endtask

  // Frames of 7, lock at line 3. Line 6 reads 2 (L2 inverted) and adopts it. Line 7 adopts 7, two
  // more than line 5's number, and is sure, so the line 2 after the next line 1 teaches the last line
  // 7 and the line 1 after that is predicted 1.
  task automatic ln_case_7();
    ln_case("LN case 7", 7, 1, 1'b0, 5, 20'h04000, 2, 21, 67);
    if (confirms.size() == 19) begin
      check(confirms[12].predicted == 1, "LN case 7",
            $sformatf("%s third line 1 predicted %0d, expected 1", scenario, confirms[12].predicted));
    end
  endtask

  // Frames of 8. The input starts at the EAV of line 4, and line 6 has no EAV, so lock comes at
  // line 1. While unlocked, line 6 starts no line, so line 7 reads 7 against a prediction of 6. Line 8
  // continues it and is sure, so the line 2 in lock teaches the last line 8 and the next line 1 is
  // predicted 1.
  task automatic ln_case_8();
    ln_case("LN case 8", 8, 4, 1'b0, 2, 20'h00000, 5, 16, 71, NO_EAV);
    if (confirms.size() == 11) begin
      check(confirms[8].predicted == 1, "LN case 8",
            $sformatf("%s second line 1 predicted %0d, expected 1", scenario, confirms[8].predicted));
    end
  endtask

  // Two faults in frames of 8, lock at line 3: line 4 has an invalid LN0 (C half bit 0 set) and line 5
  // reads 1 (L2 inverted). Line 6 continues the count from before the unconfirmed 1 and adopts 6.
  task automatic ln_case_9();
    int expect_numbers[$];
    start("LN case 9", 0, 73);
    for (int i = 0; i < 19; i++) begin
      int n;
      logic [19:0] flip;
      n = i % 8 + 1;
      flip = (i == 3) ? 20'h00001 : (i == 4) ? 20'h04000 : 20'h00000;
      source.add_line(n, 300, 0, -1, flip);
      expect_numbers.push_back((i == 3 || i == 4) ? -1 : n);
    end
    play(30);
    check_confirms("LN case 9", 2, 18, expect_numbers);
    check(lost_cycle.size() == 0, "LN case 9", $sformatf("%s lock lost", scenario));
  endtask

  // Two faults in frames of 8, lock at line 3, last line not learned. The next line 1 is clean and
  // unconfirmed. Line 2 reads 10 (L3 inverted), the count from before the 1, which is not sure. Line 4
  // reads 2 (L2 and L1 inverted) and teaches no last line, so the third line 1 adopts 1 and the line 2
  // after it teaches 8.
  task automatic ln_case_10();
    int expect_numbers[$];
    start("LN case 10", 0, 79);
    for (int i = 0; i < 24; i++) begin
      int n;
      logic [19:0] flip;
      n = i % 8 + 1;
      flip = (i == 9) ? 20'h08000 : (i == 11) ? 20'h06000 : 20'h00000;
      source.add_line(n, 300, 0, -1, flip);
      expect_numbers.push_back((i == 9 || i == 11) ? -1 : n);
    end
    play(30);
    check_confirms("LN case 10", 2, 23, expect_numbers);
    check(lost_cycle.size() == 0, "LN case 10", $sformatf("%s lock lost", scenario));
    check(dut.last_known && dut.last_line == 11'd8, "LN case 10",
          $sformatf("%s last line %0d known %0d, expected 8", scenario, dut.last_line, dut.last_known));
  endtask

  // The slowest and fastest spacing of LN1 after the first EAV word.
  task automatic confirm_latency(input int mode, input int low, input int high);
    int line;
    start($sformatf("confirm latency cadence %0d", mode), mode, 0);
    for (int i = 0; i < 5; i++) source.add_line(700 + i, 2200);
    play(30);
    foreach (confirms[i]) begin
      int delay;
      line = source.line_at(confirms[i].first);
      delay = confirms[i].cycle - pin_cycle[source.starts[line]];
      check(delay >= low && delay <= high, "latency",
            $sformatf("%s line_confirm %0d cycles after the EAV at the pins", scenario, delay));
      $display("%s: line %0d confirmed %0d cycles after its first word at the pins", scenario, line, delay);
    end
    check(confirms.size() == 3, "latency", $sformatf("%s %0d confirms", scenario, confirms.size()));
  endtask

  initial begin
    lock_on("lock 2200", 2200, 0);
    lock_on("lock 4125", 4125, 0);
    lock_on("lock 64", 64, 1);
    no_lock("range 4126", 4126);
    no_lock("range 63", 63);
    format_change();
    valid_stop();
    flywheel();
    two_bad_lines();
    ones_at_lock();
    line_numbers();
    ln_error_before_learning();
    line_one_without_trs();
    format_change_numbers();
    ln_case_1();
    ln_case_2();
    ln_case_3();
    ln_case_4();
    ln_case_5();
    ln_case_6();
    ln_case_7();
    ln_case_8();
    ln_case_9();
    ln_case_10();
    confirm_latency(1, 11, 12);
    confirm_latency(2, 14, 14);
    $display("tb_tracker: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "tb_tracker FAILED");
    $display("tb_tracker PASS");
    $finish;
  end

endmodule
