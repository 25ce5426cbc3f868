VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30720 30240 ) ;
ROW ROW_0 CoreSite 3360 3780 N DO 50 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3360 7560 FS DO 50 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - chain0_first sg13g2_sdfrbpq_1 + PLACED ( 3360 3780 ) N ;
    - chain0_last sg13g2_sdfrbpq_1 + PLACED ( 3360 7560 ) FS ;
    - chain1_first sg13g2_sdfrbpq_1 + PLACED ( 20160 3780 ) N ;
    - chain1_last sg13g2_sdfrbpq_1 + PLACED ( 20160 7560 ) FS ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -105 -360 ) ( 105 360 ) + FIXED ( 9600 29880 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -105 -360 ) ( 105 360 ) + FIXED ( 960 29880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -105 -360 ) ( 105 360 ) + FIXED ( 1440 29880 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -105 -360 ) ( 105 360 ) + FIXED ( 1920 29880 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -105 -360 ) ( 105 360 ) + FIXED ( 2400 29880 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -105 -360 ) ( 105 360 ) + FIXED ( 2880 29880 ) N ;
    - sum_valid + NET chain1_link + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -105 ) ( 360 105 ) + FIXED ( 30360 15120 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER Metal5 ( -15360 -1500 ) ( 15360 1500 ) + FIXED ( 15360 11340 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER Metal5 ( -15360 -1500 ) ( 15360 1500 ) + FIXED ( 15360 18900 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( chain0_first CLK ) ( chain0_last CLK ) ( chain1_first CLK ) ( chain1_last CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_first SCE ) ( chain0_last SCE ) ( chain1_first SCE ) ( chain1_last SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SCD ) + USE SIGNAL ;
    - chain0_link ( chain0_first Q ) ( chain0_last SCD ) ( chain0_last D ) + USE SIGNAL ;
    - chain1_link ( chain1_first Q ) ( chain1_last SCD ) ( chain1_last D ) ( PIN sum_valid ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_last Q ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_last Q ) + USE SIGNAL ;
END NETS
END DESIGN
