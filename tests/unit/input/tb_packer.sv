module tb_packer;
  import video_source_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [19:0] word = '0;
  logic        word_valid = 1'b0;
  logic        word_first = 1'b0;
  logic        line_confirm = 1'b0;
  logic [10:0] line_number = '0;
  logic        lock_lost = 1'b0;
  logic        word_tick = 1'b0;
  logic        hold = 1'b0;
  logic        records_clear = 1'b0;
  logic        wr_req;
  logic [7:0]  wr_row;
  logic [63:0] wr_data;
  logic        wr_gnt = 1'b0;
  logic        rec_valid;
  logic [11:0] rec_row;
  logic [1:0]  rec_pos;
  logic [10:0] rec_line;
  logic [10:0] rec_count;
  logic [11:0] written_from;
  logic [8:0]  written_rows;

  always #4 clk = ~clk;

  row_packer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .word(word),
    .word_valid(word_valid),
    .word_first(word_first),
    .line_confirm(line_confirm),
    .line_number(line_number),
    .lock_lost(lock_lost),
    .word_tick(word_tick),
    .hold(hold),
    .records_clear(records_clear),
    .wr_req(wr_req),
    .wr_row(wr_row),
    .wr_data(wr_data),
    .wr_gnt(wr_gnt),
    .rec_valid(rec_valid),
    .rec_row(rec_row),
    .rec_pos(rec_pos),
    .rec_line(rec_line),
    .rec_count(rec_count),
    .written_from(written_from),
    .written_rows(written_rows)
  );

  // CHECKS
  int errors = 0;
  int checks = 0;
  int failures[string];
  string scenario = "";

  localparam string WRITTEN_IDS[6] = '{"written reset", "written hold", "written hold end", "written grant",
                                        "written saturation", "written stop"};

  function automatic void check(input bit ok, input string id, input string message);
    checks++;
    if (!ok) begin
      errors++;
      failures[id] = failures.exists(id) ? failures[id] + 1 : 1;
      if (failures[id] <= 5) $display("FAIL %s: %s (%s)", id, message, scenario);
    end
  endfunction

  function automatic logic [19:0] word_value(input int index);
    return 20'((index * 40503 + 12345) % 1048573);
  endfunction

  // PLAN, ONE ENTRY PER CYCLE
  bit plan_valid[$];
  bit plan_first[$];
  bit plan_confirm[$];
  bit plan_tick[$];
  bit plan_hold[$];
  bit plan_clear[$];
  bit plan_lost[$];
  int plan_word[$];
  int plan_number[$];
  int line_cycle[$];
  int line_word[$];

  // A stream of lines; each line_confirm follows the line's seventh word by `confirm_gap`.
  task automatic build(input int lines, input int length, input int mode, input int tick_seed, input int first_number);
    cadence pace;
    cadence ticks;
    int index;
    int in_line;
    int number;
    int confirm_at;
    pace = new(mode, 7);
    ticks = new(0, tick_seed);
    index = 0;
    in_line = 0;
    number = first_number;
    confirm_at = -1;
    for (int c = 0; index < lines * length || confirm_at >= c; c++) begin
      bit go;
      go = (index < lines * length && c >= 8) ? pace.next() : 1'b0;
      plan_valid.push_back(go);
      plan_word.push_back(go ? index : -1);
      plan_first.push_back(go && in_line == 0);
      plan_tick.push_back(ticks.next());
      plan_hold.push_back(1'b0);
      plan_clear.push_back(1'b0);
      plan_lost.push_back(1'b0);
      plan_confirm.push_back(c == confirm_at);
      plan_number.push_back(number - 1);
      if (go && in_line == 0) begin
        line_cycle.push_back(c);
        line_word.push_back(index);
      end
      if (go && in_line == 6) begin
        confirm_at = c + 1 + (number % 4);
        number++;
      end
      if (go) begin
        index++;
        in_line = (in_line + 1) % length;
      end
    end
    for (int c = 0; c < 40; c++) begin
      plan_valid.push_back(1'b0);
      plan_word.push_back(-1);
      plan_first.push_back(1'b0);
      plan_tick.push_back(ticks.next());
      plan_hold.push_back(1'b0);
      plan_clear.push_back(1'b0);
      plan_lost.push_back(1'b0);
      plan_confirm.push_back(1'b0);
      plan_number.push_back(number - 1);
    end
  endtask

  function automatic void clear_plan();
    plan_valid.delete();
    plan_first.delete();
    plan_confirm.delete();
    plan_tick.delete();
    plan_hold.delete();
    plan_clear.delete();
    plan_lost.delete();
    plan_word.delete();
    plan_number.delete();
    line_cycle.delete();
    line_word.delete();
  endfunction

  function automatic void set_hold(input int from, input int to);
    for (int c = from; c <= to; c++) plan_hold[c] = 1'b1;
  endfunction

  // MODEL OF THE SPECIFICATION
  typedef struct {
    int row;
    int completed;
  } row_t;

  row_t queue[$];
  int   grant_wait[$];
  int   sched_mode;
  int   tick_sum[$];
  int   written;
  int   dropped;
  int   made;
  int   cancelled;
  bit   model_valid;
  bit   model_pending;
  bit   model_spoilt;
  int   model_start_word;
  int   model_start_c0;
  int   model_row;
  int   model_pos;
  int   model_line;
  int   model_c0;
  int   confirm_lines[$];
  int   record_lines[$];
  int   written_checks[string];

  // Rows written since reset or since hold fell. After a hold cycle no row counts, and the rows start at the row
  // counter of the first row that completes after that cycle. Each write grant adds one row, up to 256.
  function automatic void check_written(input int c, input int model_from, input int model_rows,
                                        input bit stopped, input bit fresh);
    string id;
    if (c > 0 && plan_hold[c-1]) id = plan_hold[c] ? "written hold" : "written hold end";
    else if (model_rows == 256) id = "written saturation";
    else if (stopped) id = "written stop";
    else if (fresh) id = "written reset";
    else id = "written grant";
    written_checks[id] = written_checks.exists(id) ? written_checks[id] + 1 : 1;
    check(written_from == 12'(model_from) && written_rows == 9'(model_rows), id,
          $sformatf("cycle %0d: %0d rows written from row counter %0d, expected %0d from %0d", c, written_rows,
                    written_from, model_rows, model_from & 4095));
  endfunction

  function automatic logic [63:0] row_value(input int row);
    return {4'(row >> 8), word_value(3 * row + 2), word_value(3 * row + 1), word_value(3 * row)};
  endfunction

  // Scheduler, for a row completed in cycle c: 0 a random wait of 0 to 3 cycles, granted in
  // c+1 to c+4; 1 always the latest grant of the proven wait, c+4; 2 one cycle beyond it, c+5.
  function automatic bit grant_now(input int c);
    if (queue.size() == 0) return 1'b0;
    case (sched_mode)
      0: return c >= queue[0].completed + 1 + grant_wait[0];
      1: return c >= queue[0].completed + 4;
      default: return c >= queue[0].completed + 5;
    endcase
  endfunction

  task automatic run(input string name, input int mode);
    int c;
    bit previous_valid;
    logic [10:0] previous_line;
    int words_in;
    int model_from;
    int model_rows;
    int last_word_cycle;
    bit fresh;
    scenario = name;
    sched_mode = mode;
    rst_n = 1'b0;
    word_tick = 1'b0;
    repeat (3) @(negedge clk);
    queue.delete();
    grant_wait.delete();
    confirm_lines.delete();
    record_lines.delete();
    written = 0;
    dropped = 0;
    made = 0;
    cancelled = 0;
    model_valid = 1'b0;
    model_pending = 1'b0;
    model_spoilt = 1'b0;
    tick_sum.delete();
    tick_sum.push_back(0);
    foreach (plan_tick[i]) tick_sum.push_back(tick_sum[i] + int'(plan_tick[i]));
    previous_valid = 1'b0;
    previous_line = '0;
    words_in = 0;
    model_from = 0;
    model_rows = 0;
    fresh = 1'b1;
    last_word_cycle = -1;
    foreach (plan_valid[i]) if (plan_valid[i]) last_word_cycle = i;
    rst_n = 1'b1;
    for (c = 0; c < plan_valid.size(); c++) begin
      @(negedge clk);
      // inputs of cycle c
      word_valid = plan_valid[c];
      word = plan_valid[c] ? word_value(plan_word[c]) : 20'($urandom);
      word_first = plan_first[c];
      line_confirm = plan_confirm[c];
      line_number = 11'(plan_number[c]);
      word_tick = plan_tick[c];
      hold = plan_hold[c];
      records_clear = plan_clear[c];
      lock_lost = plan_lost[c];

      // rows written up to cycle c-1
      check_written(c, model_from, model_rows, c > last_word_cycle && queue.size() == 0, fresh);

      // write port in cycle c
      check(wr_req == (queue.size() > 0), "queue",
            $sformatf("cycle %0d: wr_req %0d with %0d rows waiting", c, wr_req, queue.size()));
      wr_gnt = wr_req && !hold && grant_now(c);
      if (plan_valid[c]) words_in = plan_word[c] + 1;
      if (hold) begin
        model_from = words_in / 3;
        model_rows = 0;
        fresh = 1'b0;
      end else if (wr_gnt) begin
        if (model_rows < 256) model_rows++;
        fresh = 1'b0;
      end
      if (wr_gnt) begin
        check(wr_row == 8'(queue[0].row) && wr_data == row_value(queue[0].row), "row",
              $sformatf("cycle %0d: row %0d data %h, expected row %0d data %h", c, wr_row, wr_data,
                        queue[0].row & 255, row_value(queue[0].row)));
        void'(queue.pop_front());
        void'(grant_wait.pop_front());
        written++;
      end
      if (hold) begin
        dropped += queue.size();
        queue.delete();
        grant_wait.delete();
      end
      if (plan_valid[c] && plan_word[c] % 3 == 2) begin
        if (hold) begin
          dropped++;
        end else begin
          check(queue.size() == 0, "queue", $sformatf("cycle %0d: row %0d completes while row %0d waits", c,
                plan_word[c] / 3, (queue.size() > 0) ? queue[0].row : -1));
          queue.push_back('{plan_word[c] / 3, c});
          grant_wait.push_back($urandom_range(0, 3));
        end
      end

      // record in cycle c
      if (rec_valid && (record_lines.size() == 0 || !previous_valid || rec_line != previous_line)) begin
        record_lines.push_back(int'(rec_line));
      end
      previous_valid = rec_valid;
      previous_line = rec_line;
      check(rec_valid == model_valid, "record",
            $sformatf("cycle %0d: rec_valid %0d, expected %0d", c, rec_valid, model_valid));
      if (model_valid) begin
        int expected_count;
        expected_count = tick_sum[c] - tick_sum[model_c0 + 1];
        if (expected_count > 2047) expected_count = 2047;
        check(rec_row == 12'(model_row) && rec_pos == 2'(model_pos) && rec_line == 11'(model_line), "record",
              $sformatf("cycle %0d: record %0d.%0d line %0d, expected %0d.%0d line %0d", c, rec_row, rec_pos,
                        rec_line, model_row & 4095, model_pos, model_line));
        check(rec_count == 11'(expected_count), "rec_count",
              $sformatf("cycle %0d: rec_count %0d, expected %0d", c, rec_count, expected_count));
      end
      if (plan_lost[c] || plan_clear[c]) model_valid = 1'b0;
      if (plan_first[c]) begin
        model_pending = 1'b1;
        model_spoilt = 1'b0;
        model_start_word = plan_word[c];
        model_start_c0 = c - 2;
      end
      if (model_pending && (plan_hold[c] || plan_clear[c] || plan_lost[c])) model_spoilt = 1'b1;
      if (plan_confirm[c] && model_pending) begin
        if (model_spoilt) begin
          cancelled++;
        end else begin
          made++;
          model_valid = 1'b1;
          model_row = model_start_word / 3;
          model_pos = model_start_word % 3;
          model_line = plan_number[c];
          model_c0 = model_start_c0;
          confirm_lines.push_back(plan_number[c]);
        end
        model_pending = 1'b0;
      end
    end
    @(negedge clk);
    hold = 1'b0;
    records_clear = 1'b0;
    lock_lost = 1'b0;
    word_valid = 1'b0;
    line_confirm = 1'b0;
    word_first = 1'b0;
    wr_gnt = 1'b0;
    check(queue.size() == 0, "queue", $sformatf("%0d rows never written", queue.size()));
  endtask

  // SCENARIOS
  task automatic rows_and_laps();
    clear_plan();
    build(8, 1700, 1, 3, 10);
    run("rows and laps, 2 words in 3 cycles, random waits of 0 to 3 cycles", 0);
    check(written == 8 * 1700 / 3, "row", $sformatf("%0d rows written, expected %0d", written, 8 * 1700 / 3));
    check(made == 8, "record", $sformatf("%0d records made, expected 8", made));
    clear_plan();
    build(3, 2200, 1, 5, 20);
    run("rows, every row at its latest grant, 3 cycles of wait", 1);
    check(written == 2200, "row", $sformatf("%0d rows written, expected 2200", written));
    clear_plan();
    build(3, 2200, 0, 9, 25);
    run("rows, reference cadence, every row at its latest grant", 1);
    check(written == 2200, "row", $sformatf("%0d rows written, expected 2200", written));
  endtask

  task automatic counts_and_saturation();
    for (int seed = 0; seed < 6; seed++) begin
      clear_plan();
      build(4, 700 + 37 * seed, 0, 11 * seed, 30);
      run($sformatf("rec_count, tick phase %0d", seed), 0);
      check(made == 4, "record", $sformatf("%0d records made, expected 4", made));
    end
    clear_plan();
    build(2, 4125, 0, 1, 40);
    run("rec_count saturation", 0);
    check(made == 2, "record", $sformatf("%0d records made, expected 2", made));
  endtask

  task automatic hold_drops_rows();
    clear_plan();
    build(4, 600, 1, 2, 50);
    set_hold(line_cycle[1] + 100, line_cycle[1] + 160);
    set_hold(line_cycle[2] + 301, line_cycle[2] + 301);
    run("hold drops rows", 0);
    check(dropped >= 15, "hold", $sformatf("only %0d rows dropped", dropped));
    check(written + dropped == 4 * 600 / 3, "hold", $sformatf("%0d written and %0d dropped of %0d rows",
          written, dropped, 4 * 600 / 3));
  endtask

  // Line starts that straddle hold, records_clear and lock_lost.
  task automatic straddles();
    int start;
    int expected[$];
    clear_plan();
    build(12, 300, 0, 4, 60);
    // line 1: hold rises between word_first and line_confirm
    set_hold(line_cycle[1] + 3, line_cycle[1] + 40);
    // line 3: word_first during hold, hold falls before line_confirm
    set_hold(line_cycle[3] - 10, line_cycle[3] + 2);
    // line 5: records_clear between word_first and line_confirm
    plan_clear[line_cycle[5] + 4] = 1'b1;
    // line 6: records_clear in the cycle of word_first
    plan_clear[line_cycle[6]] = 1'b1;
    // line 7: records_clear in the last hold cycle, word_first in the next cycle
    set_hold(line_cycle[7] - 20, line_cycle[7] - 1);
    plan_clear[line_cycle[7] - 1] = 1'b1;
    // line 9: hold rises in the cycle of line_confirm
    start = line_cycle[9];
    while (!plan_confirm[start]) start++;
    set_hold(start, start + 5);
    // line 10: lock_lost between word_first and line_confirm
    plan_lost[line_cycle[10] + 5] = 1'b1;
    run("straddles", 0);
    expected = '{60, 62, 64, 67, 68, 71};
    check(confirm_lines.size() == expected.size(), "case 3",
          $sformatf("%0d records made, expected %0d", confirm_lines.size(), expected.size()));
    foreach (expected[i]) begin
      check(i < confirm_lines.size() && confirm_lines[i] == expected[i], "case 3",
            $sformatf("model made record %0d for line %0d, expected %0d", i, (i < confirm_lines.size()) ?
                      confirm_lines[i] : -1, expected[i]));
    end
    check(record_lines.size() == expected.size(), "case 3",
          $sformatf("packer made %0d records, expected %0d", record_lines.size(), expected.size()));
    foreach (expected[i]) begin
      check(i < record_lines.size() && record_lines[i] == expected[i], "case 3",
            $sformatf("packer made record %0d for line %0d, expected %0d", i, (i < record_lines.size()) ?
                      record_lines[i] : -1, expected[i]));
    end
  endtask

  function automatic int cycle_of_word(input int index);
    foreach (plan_word[c]) if (plan_word[c] == index) return c;
    return -1;
  endfunction

  // Rows written: a hold whose last cycle brings the first word of row 50, 256 rows and more after it, a hold
  // whose last cycle completes row 333, which is dropped, then 132 rows and a stop with two words of row 466.
  task automatic rows_written();
    int last;
    clear_plan();
    build(2, 700, 1, 6, 90);
    last = cycle_of_word(150);
    set_hold(last - 20, last);
    last = cycle_of_word(1001);
    set_hold(last - 40, last);
    run("rows written", 0);
    check(written_from == 12'd334 && written_rows == 9'd132, "written stop",
          $sformatf("after the stop %0d rows written from row counter %0d, expected 132 from 334", written_rows,
                    written_from));
    repeat (100) @(negedge clk);
    check(written_from == 12'd334 && written_rows == 9'd132, "written stop",
          $sformatf("100 cycles after the stop %0d rows written from row counter %0d, expected 132 from 334",
                    written_rows, written_from));
  endtask

  initial begin
    rows_and_laps();
    counts_and_saturation();
    hold_drops_rows();
    straddles();
    rows_written();
    foreach (written_checks[id]) $display("%s: %0d checks", id, written_checks[id]);
    foreach (WRITTEN_IDS[i]) begin
      check(written_checks.exists(WRITTEN_IDS[i]), WRITTEN_IDS[i], "no cycle of this kind was checked");
    end
    if ($test$plusargs("overflow")) begin
      clear_plan();
      build(2, 900, 1, 2, 80);
      run("every row granted after 4 cycles of wait, one beyond the proven wait", 2);
    end
    $display("tb_packer: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "tb_packer FAILED");
    $display("tb_packer PASS");
    $finish;
  end

endmodule
