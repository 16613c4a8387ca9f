// Access rule at one macro's pins, bound into every sram_bank of the top-level bench.
module bist_window (
  input logic clk,
  input logic rst_n,
  input logic men_pin,
  input logic bist_men_pin,
  input logic bist_en
);

  int          changes = 0;
  int          errors = 0;
  int          nearest = 1 << 30;   // fewest cycles from a scheduler access to the next A_BIST_EN rise
  int          since_access = 1 << 30;
  int          first_after = 1 << 30; // fewest cycles from an A_BIST_EN fall to the next scheduler access
  int          since_fall = -1;       // cycles since the last fall, until the next scheduler access
  bit          access_one;          // access one cycle ago
  bit          access_two;          // access two cycles ago
  bit          bist_en_one;
  bit          after_change;

  string       where;

  initial begin
    where = $sformatf("%m");
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 4) begin
      $display("ERROR bist window %s t=%0t: %s", where, $time, text);
    end
  endfunction

  // WINDOW
  // No access in the two cycles before a change of A_BIST_EN, in the cycle of the change and in the cycle after.
  always @(posedge clk) begin
    bit access;
    access = men_pin | bist_men_pin;
    if (!rst_n) begin
      after_change = 1'b0;
      since_access = 1 << 30;
      since_fall = -1;
    end else begin
      if (bist_en != bist_en_one) begin
        changes++;
        if (access_two || access_one || access) begin
          fail($sformatf("access in the two cycles before or in the cycle of A_BIST_EN %0d", bist_en));
        end
        if (bist_en && since_access + 1 < nearest) begin
          nearest = since_access + 1;
        end
        since_fall = bist_en ? -1 : 0;
        after_change = 1'b1;
      end else if (after_change) begin
        after_change = 1'b0;
        if (access) begin
          fail($sformatf("access in the cycle after A_BIST_EN %0d", bist_en));
        end
      end
      if (bist_en && men_pin) begin
        fail("scheduler access while A_BIST_EN is high");
      end
      if (!bist_en && bist_men_pin) begin
        fail("BIST access while A_BIST_EN is low");
      end
      if (since_fall >= 0 && men_pin) begin
        first_after = (since_fall < first_after) ? since_fall : first_after;
        since_fall = -1;
      end else if (since_fall >= 0) begin
        since_fall++;
      end
      since_access = men_pin ? 0 : since_access + 1;
    end
    access_two = access_one;
    access_one = access;
    bist_en_one = bist_en;
  end

  final begin
    $display("BIST WINDOW %m: %0d A_BIST_EN changes, %0d errors, nearest scheduler access %0d cycles before a rise",
             changes, errors, nearest);
    $display("BIST WINDOW %m: first scheduler access %0d cycles after a fall at the earliest", first_after);
  end

endmodule

bind sram_bank bist_window u_bist_window (
  .clk(clk),
  .rst_n(rst_n),
  .men_pin(men_pin),
  .bist_men_pin(bist_men_pin),
  .bist_en(bist_en)
);
