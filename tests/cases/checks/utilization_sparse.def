VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116160 53460 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 200 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_regfile.g_element\[0\].history\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - u_regfile.g_element\[0\].history\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30240 11340 ) N ;
    - u_regfile.pair_newer\[0\]$_SDFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 50400 11340 ) N ;
    - _0001_ sg13g2_a22oi_1 + PLACED ( 10080 15120 ) FS ;
    - u_ctrl.beat\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 30240 15120 ) FS ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 10080 18900 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_regfile.g_element\[0\].history\[0\]$_DFF_P_ CLK ) ( u_regfile.g_element\[0\].history\[1\]$_DFF_P_ CLK )
      ( u_regfile.pair_newer\[0\]$_SDFF_PP0_ CLK ) ( u_ctrl.beat\[0\]$_DFFE_PN0P_ CLK ) + USE CLOCK ;
    - history0 ( u_regfile.g_element\[0\].history\[0\]$_DFF_P_ Q ) ( u_regfile.g_element\[0\].history\[1\]$_DFF_P_ D )
      ( _0001_ A1 ) + USE SIGNAL ;
    - history1 ( u_regfile.g_element\[0\].history\[1\]$_DFF_P_ Q ) ( _0001_ B1 ) + USE SIGNAL ;
    - selected ( _0001_ Y ) ( u_regfile.pair_newer\[0\]$_SDFF_PP0_ D ) + USE SIGNAL ;
    - wr_valid ( PIN wr_valid ) ( u_ctrl.beat\[0\]$_DFFE_PN0P_ D ) ( _0001_ A2 ) ( _0001_ B2 ) + USE SIGNAL ;
END NETS
END DESIGN
