VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbf_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 80 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 N DO 80 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_first sg13g2_inv_1 + PLACED ( 4800 3780 ) FS ;
    - u_second sg13g2_inv_1 + PLACED ( 9600 3780 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( u_first VDD ) + USE POWER ;
    - VSS ( u_first VSS ) ( u_second VSS ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - clk ( PIN clk ) ( u_first A ) ;
    - rst_n ( PIN rst_n ) ;
    - between ( u_first Y ) ( u_second A ) ;
END NETS
END DESIGN
