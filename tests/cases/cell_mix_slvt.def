# Cell mix with half of its cells in SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 1350 ) FS ;
    - gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - gate_1 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 1350 ) FS ;
    - gate_2 INVx1_ASAP7_75t_SL + PLACED ( 3024 1080 ) N ;
    - gate_3 INVx1_ASAP7_75t_L + PLACED ( 3024 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 5400 1080 ) N ;
    - filler_0 FILLER_ASAP7_75t_L + PLACED ( 5454 1080 ) N ;
END COMPONENTS
END DESIGN
