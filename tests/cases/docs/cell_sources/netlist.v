/* A small synthesized netlist for cell_sources.py. */

module small(clk, scan_en);
  input clk;
  input scan_en;
  sg13g2_nand2_1 \u_a.cell1  (
    .A(high),
    .B(high),
    .Y(n1)
  );
  sg13g2_sdfrbpq_1 \u_a.q_reg  (
    .CLK(clk),
    .D(n1),
    .Q(q)
  );
  sg13g2_sdfrbpq_1 \u_rst_core.stage2_reg  (
    .CLK(clk),
    .Q(reset)
  );
  RM_IHPSG13_1P_512x64_c2_bm_bist \g_slice[0].u_slice.u_bank.u_macro  (
    .A_CLK(clk)
  );
endmodule
