VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 162540 ) ;
ROW ROW_1 asap7sc7p5t 2160 2160 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_586 asap7sc7p5t 2160 160110 N DO 3623 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_bank_0 fakeram_256x128 + FIXED ( 20000 36384 ) FN ;
    - u_bank_1 fakeram_256x128 + FIXED ( 48728 36384 ) N ;
    - u_bank_2 fakeram_256x128 + FIXED ( 75000 36384 ) N ;
    - u_bank_3 fakeram_256x128 + FIXED ( 104000 36384 ) FN ;
    - u_bank_4 fakeram_256x128 + FIXED ( 130000 36384 ) E ;
    - u_bank_5 fakeram_256x128 + FIXED ( 150000 36400 ) N ;
    - u_bank_6 fakeram_256x128 + FIXED ( 175000 36384 ) FN ;
    - u_bank_7 fakeram_256x128 + FIXED ( 192000 36384 ) N ;
    - u_desc_ram_0 fakeregfile_64x64 + FIXED ( 10000 2208 ) N ;
    - u_desc_ram_1 fakeregfile_64x64 + FIXED ( 30000 2208 ) N ;
    - u_desc_ram_2 fakeregfile_64x64 + FIXED ( 50000 2208 ) N ;
    - u_desc_ram_3 fakeregfile_64x64 + FIXED ( 70000 2208 ) N ;
    - u_in_port_0_s0_1_reg SDFHx1_ASAP7_75t_R + PLACED ( 21000 40000 ) N ;
    - u_tracker_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 199900 150000 ) N ;
    - tx_data[0] + NET tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -12 ) ( 100 12 )
        + PLACED ( 199900 20000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 100000 162440 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 36720 36384 ) ( 48728 120384 ) ;
END BLOCKAGES
NETS 1 ;
    - n_sync ( u_in_port_0_s0_1_reg D ) ( u_tracker_q_reg QN )
      + ROUTED M8 ( 21000 40000 ) ( 60000 * ) ;
END NETS
END DESIGN
