VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dibbler_shf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 512000 300000 ) ;
COMPONENTS 2 ;
    - g_bank[0].u_bank.u_sram_0.u_macro fakeram7_64x256 + PLACED ( 52000 20000 ) FN ;
    - g_bank[4].u_bank.u_sram_0.u_macro fakeram7_64x256 + PLACED ( 52000 68800 ) FS ;
END COMPONENTS
PINS 2 ;
    - rf0_req + NET rf0_req + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 )
      + PLACED ( 250020 96 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -96 ) ( 12 96 )
      + PLACED ( 20004 299904 ) N ;
END PINS
NETS 2 ;
    - rf0_req ( PIN rf0_req ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
