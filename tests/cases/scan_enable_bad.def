# written by scan_enable_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_enable_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 270 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 5400 N DO 350 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
- scan_enable_trunk_0_buffer BUFx4_ASAP7_75t_L + PLACED ( 540 270 ) N ;
- scan_enable_leaf_0_buffer BUFx4_ASAP7_75t_L + PLACED ( 2700 270 ) N ;
- scan_enable_leaf_1_buffer BUFx4_ASAP7_75t_L + PLACED ( 4860 270 ) N ;
- gate ICGx1_ASAP7_75t_R + PLACED ( 7020 270 ) N ;
- flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 9180 270 ) N ;
- flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 11340 270 ) N ;
- flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 13500 270 ) N ;
- flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 15660 270 ) N ;
- spare_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 540 5400 ) N ;
- tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 2700 5400 ) N ;
- load_slew7 BUFx2_ASAP7_75t_L + PLACED ( 4860 5400 ) N ;
- flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 7020 5400 ) N ;
- flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 9180 5400 ) N ;
- tie_1 TIELOx1_ASAP7_75t_L + PLACED ( 11340 5400 ) N ;
END COMPONENTS
PINS 1 ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -50 ) ( 12 50 )
  + PLACED ( 10040 10750 ) N ;
END PINS
NETS 7 ;
- scan_en ( PIN scan_en ) ( scan_enable_trunk_0_buffer A ) + USE SIGNAL ;
- scan_enable_trunk_0 ( scan_enable_trunk_0_buffer Y ) ( scan_enable_leaf_0_buffer A ) ( scan_enable_leaf_1_buffer A ) ( gate SE ) + USE SIGNAL ;
- tie_0_out ( tie_0 L ) ( spare_flop_0 SE ) + USE SIGNAL ;
- scan_enable_leaf_0 ( scan_enable_leaf_0_buffer Y ) ( flop_0 SE ) ( flop_1 SE ) ( flop_4 D ) + USE SIGNAL ;
- scan_enable_leaf_1 ( scan_enable_leaf_1_buffer Y ) ( load_slew7 A ) + USE SIGNAL ;
- load_slew7_out ( load_slew7 Y ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) + USE SIGNAL ;
- tie_1_out ( tie_1 L ) ( flop_5 SE ) + USE SIGNAL ;
END NETS
END DESIGN
