# Small engine floorplan that meets every rule: two buffers facing inward, one scan chain of two flops.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prs_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 61992 90720 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1108 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 1080 89370 FS DO 1108 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
- u_bin_ram_0.u_macro fakeram_256x128 + FIXED ( 1080 3360 ) FN ;
- u_bin_ram_1.u_macro fakeram_256x128 + FIXED ( 44192 3360 ) N ;
- u_lane.flop_a SDFHx1_ASAP7_75t_L + PLACED ( 25002 40230 ) N ;
- u_lane.flop_b SDFHx1_ASAP7_75t_L + PLACED ( 30024 40230 ) N ;
- u_lane.scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 35004 40230 ) N ;
END COMPONENTS

PINS 10 ;
- re_valid + NET re_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 25020 90696 ) N ;
- re_data[0] + NET re_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 26100 90696 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 24020 24 ) N ;
- shift_clk + NET shift_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 25020 24 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 26020 24 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 27020 24 ) N ;
- test_scan_en + NET test_scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 28020 24 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 27100 90696 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 28100 90696 ) N ;
- ret_valid + NET ret_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 31020 24 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 72 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 60912 1080 )
    NEW M6 2000 + SHAPE STRIPE ( 30000 1080 ) ( 30000 89640 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M1 72 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 60912 1350 )
    NEW M6 2000 + SHAPE STRIPE ( 33000 1080 ) ( 33000 89640 ) ;
END SPECIALNETS

NETS 11 ;
- re_valid ( PIN re_valid ) ( u_lane.flop_b D ) + USE SIGNAL ;
- re_data[0] ( PIN re_data[0] ) ( u_lane.flop_a D ) + USE SIGNAL ;
- clk ( PIN clk ) + USE SIGNAL ;
- shift_clk ( PIN shift_clk ) ( u_lane.flop_a CLK ) ( u_lane.flop_b CLK ) + USE CLOCK ;
- rst_n ( PIN rst_n ) + USE SIGNAL ;
- test_mode ( PIN test_mode ) + USE SIGNAL ;
- test_scan_en ( PIN test_scan_en ) ( u_lane.flop_a SE ) ( u_lane.flop_b SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_lane.flop_a SI ) + USE SIGNAL ;
- flop_a_out ( u_lane.flop_a QN ) ( u_lane.flop_b SI ) ( PIN ret_valid ) + USE SIGNAL ;
- flop_b_out ( u_lane.flop_b QN ) ( u_lane.scan_buffer A ) + USE SIGNAL ;
- scan_out[0] ( u_lane.scan_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS

END DESIGN
