VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 60000 10000 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 60000 10270 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 60000 10540 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 60000 10810 FS DO 556 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 60000 11080 N DO 556 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 60000 120000 N DO 1667 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_bank_a fakeram7_64x256 + FIXED ( 2000 2000 ) N ;
    - u_bank_b fakeram7_64x256 + FIXED ( 60000 30000 ) S ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 60000 10000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 60000 10270 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 60000 11080 ) N ;
    - chain0\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 70000 10000 ) N ;
    - chain0\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 72000 10000 ) N ;
    - u_sync_bad.stage\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 36000 10000 ) N ;
    - stray SDFHx1_ASAP7_75t_L + PLACED ( 150000 150000 ) N ;
    - out_buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 74000 10000 ) N ;
    - out_buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 76000 10000 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_L + PLACED ( 78000 10000 ) N ;
END COMPONENTS
PINS 9 ;
    - clk_mc + NET clk_mc + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 42 ) N ;
    - clk_scan + NET clk_scan + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 54000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 56000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 58000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - host_req_valid + NET host_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62000 42 ) N ;
    - sch_rd_valid + NET sch_rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99958 150000 ) N ;
    - debug_probe + NET debug_probe + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64000 42 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT RECT ( 100000 100000 ) ( 200000 200000 ) ;
    - LAYER M1 RECT ( 100000 100000 ) ( 200000 200000 ) ;
    - LAYER M2 RECT ( 100000 100000 ) ( 200000 200000 ) ;
    - LAYER M3 RECT ( 100000 100000 ) ( 200000 200000 ) ;
END BLOCKAGES
NETS 9 ;
    - clk_mc ( PIN clk_mc ) ( chain0\[0\] CLK ) ( u_sync_bad.stage\[0\] CLK ) ( stray CLK ) + USE SIGNAL ;
    - clk_scan ( PIN clk_scan ) ( clock_buffer A ) + USE SIGNAL ;
    - clk_late ( clock_buffer Y ) ( chain0\[1\] CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0\[0\] SI ) + USE SIGNAL ;
    - q00 ( chain0\[0\] QN ) ( chain0\[1\] SI ) + USE SIGNAL
      + ROUTED M2 ( 70500 10100 ) ( 72500 * )
      NEW M8 ( 72500 10100 ) ( 72500 12000 ) ;
    - q01 ( chain0\[1\] QN ) ( out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buffer_0 Y ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_sync_bad.stage\[0\] SI ) + USE SIGNAL ;
    - q10 ( u_sync_bad.stage\[0\] QN ) ( out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( out_buffer_1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
