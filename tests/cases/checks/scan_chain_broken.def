VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 200 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_regfile.g_element\[0\].history\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - u_regfile.g_element\[0\].history\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 30240 11340 ) N ;
    - u_ctrl.beat\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + PLACED ( 50400 11340 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 10080 15120 ) FS ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regfile.g_element\[0\].history\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - history0 ( u_regfile.g_element\[0\].history\[0\]$_DFF_P_ Q ) ( hold1 A )
      ( u_regfile.g_element\[0\].history\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - history0_held ( hold1 X ) ( u_regfile.g_element\[0\].history\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - history1 ( u_regfile.g_element\[0\].history\[1\]$_DFF_P_ Q ) ( u_ctrl.beat\[0\]$_DFFE_PN0P_ D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ctrl.beat\[0\]$_DFFE_PN0P_ Q ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_regfile.g_element\[0\].history\[0\]$_DFF_P_ CLK ) ( u_regfile.g_element\[0\].history\[1\]$_DFF_P_ CLK )
      ( u_ctrl.beat\[0\]$_DFFE_PN0P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
