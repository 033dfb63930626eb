VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 424116 109080 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 7774 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 106650 N DO 7774 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - stray_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 200016 60210 ) N ;
    - u_bank0.st_macro.macro fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - u_bank0.ac_macro.macro fakeram_256x128 + FIXED ( 27898 2160 ) FN ;
    - u_bank0.rx_macro.macro fakeram_256x128 + FIXED ( 53636 2160 ) FN ;
    - u_bank1.st_macro.macro fakeram_256x128 + FIXED ( 79374 2160 ) FN ;
    - u_bank1.ac_macro.macro fakeram_256x128 + FIXED ( 105112 2160 ) FN ;
    - u_bank1.rx_macro.macro fakeram_256x128 + FIXED ( 130850 2160 ) FN ;
    - u_bank3.st_macro.macro fakeram_256x128 + FIXED ( 405236 12000 ) N ;
    - u_bank3.ac_macro.macro fakeram_256x128 + FIXED ( 379516 2160 ) N ;
    - u_bank3.rx_macro.macro fakeram_256x128 + FIXED ( 353796 2160 ) N ;
    - u_bank2.st_macro.macro fakeram_256x128 + FIXED ( 328076 2160 ) N ;
    - u_bank2.ac_macro.macro fakeram_256x128 + FIXED ( 302356 2160 ) N ;
    - u_bank2.rx_macro.macro fakeram_256x128 + FIXED ( 276636 2160 ) S ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 0 )
        + FIXED ( 212058 109080 ) N ;
    - cry_cmt_valid + NET cry_cmt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -24 ) ( 100 24 )
        + FIXED ( 0 100000 ) N ;
    - trn_vrd_valid + NET trn_vrd_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + FIXED ( 212000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - cry_cmt_valid ( PIN cry_cmt_valid ) ( stray_flop D ) + USE SIGNAL ;
    - trn_vrd_valid ( PIN trn_vrd_valid ) ( stray_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
