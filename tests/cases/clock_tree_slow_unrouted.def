# written by clock_tree_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 10260 N DO 350 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- root BUFx4_ASAP7_75t_L + PLACED ( 9990 5400 ) N ;
- left BUFx4_ASAP7_75t_L + PLACED ( 4968 5400 ) N ;
- right HB1xp67_ASAP7_75t_L + PLACED ( 15012 5400 ) N ;
- flop_left_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
- flop_left_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 8100 ) N ;
- flop_right_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 17010 2700 ) N ;
- flop_right_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 17010 8100 ) N ;
- flop_slow_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 2700 ) N ;
- flop_slow_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 15012 2700 ) N ;
- flop_slow_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 8100 ) N ;
- flop_slow_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 15012 8100 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M7 ( -16 -50 ) ( 16 50 )
  + PLACED ( 10040 10750 ) N ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK ;
- root_out ( root Y ) ( left A ) ( right A ) + USE CLOCK ;
- left_out ( left Y ) ( flop_left_0 CLK ) ( flop_left_1 CLK ) + USE CLOCK ;
- right_out ( right Y ) ( flop_right_0 CLK ) ( flop_right_1 CLK ) ( flop_slow_0 CLK ) ( flop_slow_1 CLK ) ( flop_slow_2 CLK ) ( flop_slow_3 CLK ) + USE CLOCK ;
END NETS
END DESIGN
