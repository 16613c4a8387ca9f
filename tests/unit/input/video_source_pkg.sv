package video_source_pkg;

  // LINE FLAWS
  localparam int NO_EAV = 1;      // EAV words replaced by blanking
  localparam int BAD_XYZ = 2;     // P0 of XYZ inverted
  localparam int LN0_LOW_BIT = 4; // line-number bit L0 inverted in LN0
  localparam int BAD_LN0 = 8;     // LN0 bit 9 equal to bit 8
  localparam int ADF = 16;        // ancillary data flag 000 3FF 3FF in both halves
  localparam int LN0_ONES = 32;   // LN0 replaced by 3FF in both halves
  localparam int NO_TRS = 64;     // 3FF 000 000 XYZ replaced by blanking, LN words kept
  localparam int NO_PREFIX = 128; // 3FF 000 000 replaced by blanking, XYZ and LN words kept

  function automatic logic [9:0] xyz(input logic f, input logic v, input logic h);
    return {1'b1, f, v, h, v ^ h, f ^ h, f ^ v, f ^ v ^ h, 2'b00};
  endfunction

  function automatic logic [9:0] ln0(input int number);
    logic [10:0] n;
    n = number[10:0];
    return {~n[6], n[6:0], 2'b00};
  endfunction

  function automatic logic [9:0] ln1(input int number);
    logic [10:0] n;
    n = number[10:0];
    return {1'b1, 3'b000, n[10:7], 2'b00};
  endfunction

  function automatic logic [19:0] pair(input logic [9:0] half);
    return {half, half};
  endfunction

  // Active video and blanking never use 000h-003h or 3FCh-3FFh.
  function automatic logic [19:0] picture(input int number, input int k);
    logic [9:0] y;
    logic [9:0] c;
    y = 10'(((k * 37 + number * 11) % 1000) + 8);
    c = 10'(((k * 53 + number * 7) % 1000) + 8);
    return {y, c};
  endfunction

  class video_source;
    logic [19:0] words[$];
    int          starts[$];
    int          numbers[$];
    int          lengths[$];

    function void clear();
      words.delete();
      starts.delete();
      numbers.delete();
      lengths.delete();
    endfunction

    // One line: EAV, LN0, LN1, CR0, CR1, blanking, SAV, active video. The flip masks invert bits
    // of the LN words. Only words first_word to end_word - 1 are sent; the line's start index is
    // where word 0 would be.
    function void add_line(input int number, input int length, input int flaws = 0, input int ln_number = -1,
                           input logic [19:0] ln0_flip = '0, input logic [19:0] ln1_flip = '0,
                           input int first_word = 0, input int end_word = -1);
      int sav;
      int shown;
      int last;
      logic v;
      shown = (ln_number < 0) ? number : ln_number;
      v = (number <= 20);
      sav = length / 4;
      last = (end_word < 0) ? length : end_word;
      starts.push_back(words.size() - first_word);
      numbers.push_back(number);
      lengths.push_back(length);
      for (int k = 0; k < length; k++) begin
        logic [19:0] w;
        w = picture(number, k);
        if (k >= 8 && k < sav) begin
          w = {10'h040, 10'h200};
        end
        if ((flaws & NO_EAV) == 0) begin
          if (k == 0) w = pair(10'h3FF);
          if (k == 1) w = pair(10'h000);
          if (k == 2) w = pair(10'h000);
          if (k == 3) w = pair(xyz(1'b0, v, 1'b1) ^ (((flaws & BAD_XYZ) != 0) ? 10'h004 : 10'h000));
          if (k == 4) w = pair(ln0(shown) ^ (((flaws & LN0_LOW_BIT) != 0) ? 10'h004 : 10'h000)
                               ^ (((flaws & BAD_LN0) != 0) ? 10'h200 : 10'h000));
          if (k == 4 && (flaws & LN0_ONES) != 0) w = pair(10'h3FF);
          if (k == 4) w = w ^ ln0_flip;
          if (k == 5) w = pair(ln1(shown)) ^ ln1_flip;
          if (k == 6) w = pair(10'h200);
          if (k == 7) w = pair(10'h200);
        end
        if ((flaws & ADF) != 0) begin
          if (k == 10) w = pair(10'h000);
          if (k == 11) w = pair(10'h3FF);
          if (k == 12) w = pair(10'h3FF);
        end
        if (k == sav) w = pair(10'h3FF);
        if (k == sav + 1) w = pair(10'h000);
        if (k == sav + 2) w = pair(10'h000);
        if (k == sav + 3) w = pair(xyz(1'b0, v, 1'b0));
        if ((flaws & NO_TRS) != 0 && k < 4) w = {10'h040, 10'h200};
        if ((flaws & NO_PREFIX) != 0 && k < 3) w = {10'h040, 10'h200};
        if (k >= first_word && k < last) words.push_back(w);
      end
    endfunction

    function int line_at(input int index);
      for (int i = 0; i < starts.size(); i++) begin
        if (starts[i] == index) return i;
      end
      return -1;
    endfunction
  endclass

  // 99 words in 160 cycles: never three valid cycles in a row, never two idle ones.
  class cadence;
    int mode;
    int accumulator;
    int position;

    function new(input int mode_value = 0, input int seed = 0);
      mode = mode_value;
      accumulator = seed % 160;
      position = seed;
    endfunction

    function bit next();
      bit go;
      position++;
      case (mode)
        0: begin
          accumulator += 99;
          go = accumulator >= 160;
          if (go) accumulator -= 160;
        end
        1: go = (position % 3) != 0;   // 2 words in 3 cycles
        default: go = (position % 2) == 0;  // 1 word in 2 cycles
      endcase
      return go;
    endfunction
  endclass

endpackage
