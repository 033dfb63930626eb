# written by clock_tree_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 10260 N DO 350 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- root BUFx4_ASAP7_75t_L + PLACED ( 9990 5400 ) N ;
- left BUFx4_ASAP7_75t_L + PLACED ( 4968 5400 ) N ;
- right BUFx4_ASAP7_75t_L + PLACED ( 15012 5400 ) N ;
- flop_left_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
- flop_left_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 8100 ) N ;
- flop_right_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 17010 2700 ) N ;
- flop_right_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 17010 8100 ) N ;
- gate ICGx1_ASAP7_75t_L + PLACED ( 12960 8100 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M7 ( -16 -50 ) ( 16 50 )
  + PLACED ( 10040 10750 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK
  + ROUTED M7 ( 10040 10750 ) ( * 5535 )
    NEW M7 ( 10040 5535 ) VIA67
    NEW M6 ( 10040 5535 ) VIA56
    NEW M5 ( 10040 5535 ) VIA45
    NEW M4 ( 10040 5535 ) VIA34
    NEW M3 ( 10040 5535 ) VIA23
    NEW M2 ( 10040 5535 ) VIA12 ;
- root_out ( root Y ) ( gate CLK ) + USE CLOCK
  + ROUTED M1 ( 10300 5634 ) VIA12
    NEW M2 ( 10300 5634 ) VIA23
    NEW M3 ( 10300 5634 ) VIA34
    NEW M4 ( 10300 5634 ) VIA45
    NEW M5 ( 10300 5634 ) VIA56
    NEW M6 ( 10300 5634 ) VIA67
    NEW M7 ( 10300 5634 ) ( * 5535 )
    NEW M7 ( 10300 5535 ) VIA67
    NEW M6 ( 10300 5535 ) ( 13400 5535 )
    NEW M6 ( 13400 5535 ) ( * 8253 )
    NEW M6 ( 13400 8253 ) VIA56
    NEW M5 ( 13400 8253 ) VIA45
    NEW M4 ( 13400 8253 ) VIA34
    NEW M3 ( 13400 8253 ) VIA23 ;
- gate_out ( gate GCLK ) ( left A ) ( right A ) + USE CLOCK
  + ROUTED M1 ( 13905 8235 ) VIA12
    NEW M2 ( 13905 8235 ) VIA23
    NEW M3 ( 13905 8235 ) VIA34
    NEW M4 ( 13905 8235 ) ( * 5535 )
    NEW M4 ( 5010 5535 ) ( 15060 5535 )
    NEW M4 ( 5010 5535 ) VIA34
    NEW M3 ( 5010 5535 ) VIA23
    NEW M2 ( 5010 5535 ) VIA12
    NEW M4 ( 15060 5535 ) VIA34
    NEW M3 ( 15060 5535 ) VIA23
    NEW M2 ( 15060 5535 ) VIA12 ;
- left_out ( left Y ) ( flop_left_0 CLK ) ( flop_left_1 CLK ) + USE CLOCK ;
- right_out ( right Y ) ( flop_right_0 CLK ) ( flop_right_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
