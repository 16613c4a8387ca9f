# A small final database: one instance of each source, for cell_sources.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
COMPONENTS 15 ;
    - u_a.cell1 sg13g2_nand2_1 + PLACED ( 1000 1000 ) N ;
    - u_a.q_reg sg13g2_sdfrbpq_1 + PLACED ( 2000 1000 ) N ;
    - u_rst_core.stage2_reg sg13g2_sdfrbpq_1 + PLACED ( 3000 1000 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 4000 1000 ) N ;
    - fanout1 sg13g2_buf_4 + PLACED ( 5000 1000 ) N ;
    - fanout2 sg13g2_buf_4 + PLACED ( 6000 1000 ) N ;
    - wire3 sg13g2_buf_2 + PLACED ( 7000 1000 ) N ;
    - tie_iehi_0 sg13g2_tiehi + PLACED ( 8000 1000 ) N ;
    - clkbuf_0_clk sg13g2_buf_16 + PLACED ( 9000 1000 ) N ;
    - hold4 sg13g2_dlygate4sd3_1 + PLACED ( 10000 1000 ) N ;
    - rebuffer5 sg13g2_buf_1 + PLACED ( 11000 1000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 12000 1000 ) N ;
    - g_slice\[0\].u_slice.u_bank.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 20000 ) R90 ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 13000 1000 ) N ;
    - FILLER_0_1 sg13g2_fill_2
      + PLACED ( 14000 1000 ) N ;
END COMPONENTS
PINS 2 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 99500 40000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 99500 50000 ) N ;
END PINS
NETS 12 ;
    - scan_en ( PIN scan_en ) ( input1 A ) + USE SIGNAL ;
    - scan_en_buffered ( input1 X ) ( fanout1 A ) + USE SIGNAL ;
    - scan_enable_tree ( fanout1 X ) ( u_a.q_reg SCE ) + USE SIGNAL ;
    - reset ( u_rst_core.stage2_reg Q ) ( fanout2 A ) + USE SIGNAL ;
    - reset_tree ( fanout2 X ) ( u_a.q_reg RESET_B ) + USE SIGNAL ;
    - n1 ( u_a.cell1 Y ) ( wire3 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 7000 * ) ;
    - n2 ( wire3 X ) ( hold4 A ) + USE SIGNAL ;
    - n3 ( hold4 X ) ( rebuffer5 A ) + USE SIGNAL ;
    - n4 ( rebuffer5 X ) ( u_a.q_reg D )
      ( ANTENNA_1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 11000 1000 ) ( 2000 * )
      NEW Metal2 ( 2000 1000 ) ( 12000 * ) ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_tree ( clkbuf_0_clk X ) ( u_a.q_reg CLK ) ( u_rst_core.stage2_reg CLK )
      ( g_slice\[0\].u_slice.u_bank.u_macro A_CLK ) + USE CLOCK ;
    - high ( tie_iehi_0 L_HI ) ( u_a.cell1 A ) ( u_a.cell1 B ) + USE SIGNAL ;
END NETS
END DESIGN
