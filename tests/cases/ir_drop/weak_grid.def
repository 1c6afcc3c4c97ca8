VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN prs_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110160 6480 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 2000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 2000 BY 1 STEP 54 0 ;
TRACKS X 116 DO 1376 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 80 STEP 80 LAYER Pad ;
TRACKS X 116 DO 1376 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 80 STEP 80 LAYER M9 ;
TRACKS X 116 DO 1376 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 80 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1721 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 101 STEP 64 LAYER M7 ;
TRACKS X 60 DO 2294 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 101 STEP 64 LAYER M6 ;
TRACKS X 12 DO 2295 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 135 STEP 48 LAYER M5 ;
TRACKS X 45 DO 3059 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 135 STEP 48 LAYER M4 ;
TRACKS X 9 DO 3060 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 180 STEP 36 LAYER M3 ;
TRACKS X 9 DO 3060 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3060 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3060 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3060 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3060 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3060 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3060 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 24 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 23 STEP 270 LAYER M2 ;
TRACKS X 9 DO 3060 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 180 STEP 36 LAYER M1 ;
VIAS 5 ;
    - via1_2_108000_18_1_3000_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 3000  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 41 ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 59022 1080 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 88776 1080 ) N ;
    - u_flop10 SDFHx1_ASAP7_75t_L + PLACED ( 56322 1080 ) N ;
    - u_flop11 SDFHx1_ASAP7_75t_L + PLACED ( 68148 1080 ) N ;
    - u_flop12 SDFHx1_ASAP7_75t_L + PLACED ( 70578 1350 ) FS ;
    - u_flop13 SDFHx1_ASAP7_75t_L + PLACED ( 85050 1080 ) N ;
    - u_flop14 SDFHx1_ASAP7_75t_L + PLACED ( 105678 1080 ) N ;
    - u_flop15 SDFHx1_ASAP7_75t_L + PLACED ( 81000 1080 ) N ;
    - u_flop16 SDFHx1_ASAP7_75t_L + PLACED ( 101952 1080 ) N ;
    - u_flop17 SDFHx1_ASAP7_75t_L + PLACED ( 78624 1080 ) N ;
    - u_flop18 SDFHx1_ASAP7_75t_L + PLACED ( 99252 1080 ) N ;
    - u_flop19 SDFHx1_ASAP7_75t_L + PLACED ( 77274 1080 ) N ;
    - u_flop2 SDFHx1_ASAP7_75t_L + PLACED ( 96606 1350 ) FS ;
    - u_flop20 SDFHx1_ASAP7_75t_L + PLACED ( 75924 1080 ) N ;
    - u_flop21 SDFHx1_ASAP7_75t_L + PLACED ( 94176 1080 ) N ;
    - u_flop22 SDFHx1_ASAP7_75t_L + PLACED ( 74574 1080 ) N ;
    - u_flop23 SDFHx1_ASAP7_75t_L + PLACED ( 91476 1080 ) N ;
    - u_flop24 SDFHx1_ASAP7_75t_L + PLACED ( 73224 1080 ) N ;
    - u_flop25 SDFHx1_ASAP7_75t_L + PLACED ( 87480 1350 ) FS ;
    - u_flop26 SDFHx1_ASAP7_75t_L + PLACED ( 71874 1080 ) N ;
    - u_flop27 SDFHx1_ASAP7_75t_L + PLACED ( 86400 1080 ) N ;
    - u_flop28 SDFHx1_ASAP7_75t_L + PLACED ( 66798 1080 ) N ;
    - u_flop29 SDFHx1_ASAP7_75t_L + PLACED ( 83700 1080 ) N ;
    - u_flop3 SDFHx1_ASAP7_75t_L + PLACED ( 104382 1350 ) FS ;
    - u_flop30 SDFHx1_ASAP7_75t_L + PLACED ( 79704 1350 ) FS ;
    - u_flop31 SDFHx1_ASAP7_75t_L + PLACED ( 100602 1080 ) N ;
    - u_flop32 SDFHx1_ASAP7_75t_L + PLACED ( 64098 1080 ) N ;
    - u_flop33 SDFHx1_ASAP7_75t_L + PLACED ( 97902 1080 ) N ;
    - u_flop34 SDFHx1_ASAP7_75t_L + PLACED ( 62802 1350 ) FS ;
    - u_flop35 SDFHx1_ASAP7_75t_L + PLACED ( 95526 1080 ) N ;
    - u_flop36 SDFHx1_ASAP7_75t_L + PLACED ( 61722 1080 ) N ;
    - u_flop37 SDFHx1_ASAP7_75t_L + PLACED ( 92826 1080 ) N ;
    - u_flop38 SDFHx1_ASAP7_75t_L + PLACED ( 60372 1080 ) N ;
    - u_flop39 SDFHx1_ASAP7_75t_L + PLACED ( 90126 1080 ) N ;
    - u_flop4 SDFHx1_ASAP7_75t_L + PLACED ( 57672 1080 ) N ;
    - u_flop5 SDFHx1_ASAP7_75t_L + PLACED ( 69498 1080 ) N ;
    - u_flop6 SDFHx1_ASAP7_75t_L + PLACED ( 54972 1080 ) N ;
    - u_flop7 SDFHx1_ASAP7_75t_L + PLACED ( 65448 1080 ) N ;
    - u_flop8 SDFHx1_ASAP7_75t_L + PLACED ( 103302 1080 ) N ;
    - u_flop9 SDFHx1_ASAP7_75t_L + PLACED ( 82350 1080 ) N ;
    - u_out BUFx2_ASAP7_75t_L ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -54000 -144 ) ( 54000 144 )
        + LAYER M6 ( -54000 -2304 ) ( 54000 -2016 )
        + FIXED ( 55080 4137 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -54000 -144 ) ( 54000 144 )
        + LAYER M6 ( -54000 -2304 ) ( 54000 -2016 )
        + FIXED ( 55080 3753 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59340 6438 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 55116 6438 ) N ;
    - shift_clk + NET shift_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 58380 42 ) N ;
    - test_scan_en + NET test_scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 58476 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 4137 ) ( 109080 4137 )
      NEW M6 288 + SHAPE STRIPE ( 1080 1977 ) ( 109080 1977 )
      NEW M5 120 + SHAPE STRIPE ( 1572 1327 ) ( 1572 5153 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5130 ) ( 109080 5130 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4590 ) ( 109080 4590 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4050 ) ( 109080 4050 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 109080 3510 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 109080 2970 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 109080 2430 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 109080 1890 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 109080 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5130 ) ( 109080 5130 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4590 ) ( 109080 4590 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4050 ) ( 109080 4050 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3510 ) ( 109080 3510 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2970 ) ( 109080 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 109080 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 109080 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 109080 1350 )
      NEW M5 0 + SHAPE STRIPE ( 1572 4137 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 1572 1977 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 1572 5130 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 5130 ) ( 1617 5130 )
      NEW M3 0 + SHAPE STRIPE ( 1572 5130 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 5130 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 4590 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 4590 ) ( 1617 4590 )
      NEW M3 0 + SHAPE STRIPE ( 1572 4590 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 4590 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 4050 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 4050 ) ( 1617 4050 )
      NEW M3 0 + SHAPE STRIPE ( 1572 4050 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 4050 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 3510 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 3510 ) ( 1617 3510 )
      NEW M3 0 + SHAPE STRIPE ( 1572 3510 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 3510 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 2970 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 2970 ) ( 1617 2970 )
      NEW M3 0 + SHAPE STRIPE ( 1572 2970 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 2970 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 2430 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 2430 ) ( 1617 2430 )
      NEW M3 0 + SHAPE STRIPE ( 1572 2430 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 2430 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 1890 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 1890 ) ( 1617 1890 )
      NEW M3 0 + SHAPE STRIPE ( 1572 1890 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 1890 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1572 1350 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1527 1350 ) ( 1617 1350 )
      NEW M3 0 + SHAPE STRIPE ( 1572 1350 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1572 1350 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 5130 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 4590 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 4050 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 3510 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 2970 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 2430 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 1890 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 1350 ) via1_2_108000_18_1_3000_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 3753 ) ( 109080 3753 )
      NEW M6 288 + SHAPE STRIPE ( 1080 1593 ) ( 109080 1593 )
      NEW M5 120 + SHAPE STRIPE ( 1380 1057 ) ( 1380 5423 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 109080 5400 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4860 ) ( 109080 4860 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 4320 ) ( 109080 4320 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 109080 3780 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 109080 3240 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 109080 2700 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 109080 2160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 109080 1620 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 109080 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 5400 ) ( 109080 5400 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4860 ) ( 109080 4860 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 4320 ) ( 109080 4320 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3780 ) ( 109080 3780 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 3240 ) ( 109080 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2700 ) ( 109080 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 109080 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1620 ) ( 109080 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 109080 1080 )
      NEW M5 0 + SHAPE STRIPE ( 1380 3753 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 1380 1593 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 1380 5400 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 5400 ) ( 1425 5400 )
      NEW M3 0 + SHAPE STRIPE ( 1380 5400 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 5400 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 4860 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 4860 ) ( 1425 4860 )
      NEW M3 0 + SHAPE STRIPE ( 1380 4860 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 4860 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 4320 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 4320 ) ( 1425 4320 )
      NEW M3 0 + SHAPE STRIPE ( 1380 4320 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 4320 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 3780 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 3780 ) ( 1425 3780 )
      NEW M3 0 + SHAPE STRIPE ( 1380 3780 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 3780 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 3240 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 3240 ) ( 1425 3240 )
      NEW M3 0 + SHAPE STRIPE ( 1380 3240 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 3240 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 2700 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 2700 ) ( 1425 2700 )
      NEW M3 0 + SHAPE STRIPE ( 1380 2700 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 2700 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 2160 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 2160 ) ( 1425 2160 )
      NEW M3 0 + SHAPE STRIPE ( 1380 2160 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 2160 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 1620 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 1620 ) ( 1425 1620 )
      NEW M3 0 + SHAPE STRIPE ( 1380 1620 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 1620 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 1380 1080 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 1335 1080 ) ( 1425 1080 )
      NEW M3 0 + SHAPE STRIPE ( 1380 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 1380 1080 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 5400 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 4860 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 4320 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 3780 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 3240 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 2700 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 2160 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 1620 ) via1_2_108000_18_1_3000_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 55080 1080 ) via1_2_108000_18_1_3000_36_36 ;
END SPECIALNETS
NETS 44 ;
    - q0 ( u_flop1 SI ) ( u_flop1 D ) ( u_flop0 QN ) + USE SIGNAL ;
    - q1 ( u_flop2 SI ) ( u_flop2 D ) ( u_flop1 QN ) + USE SIGNAL ;
    - q10 ( u_flop11 SI ) ( u_flop11 D ) ( u_flop10 QN ) + USE SIGNAL ;
    - q11 ( u_flop12 SI ) ( u_flop12 D ) ( u_flop11 QN ) + USE SIGNAL ;
    - q12 ( u_flop13 SI ) ( u_flop13 D ) ( u_flop12 QN ) + USE SIGNAL ;
    - q13 ( u_flop14 SI ) ( u_flop14 D ) ( u_flop13 QN ) + USE SIGNAL ;
    - q14 ( u_flop15 SI ) ( u_flop15 D ) ( u_flop14 QN ) + USE SIGNAL ;
    - q15 ( u_flop16 SI ) ( u_flop16 D ) ( u_flop15 QN ) + USE SIGNAL ;
    - q16 ( u_flop17 SI ) ( u_flop17 D ) ( u_flop16 QN ) + USE SIGNAL ;
    - q17 ( u_flop18 SI ) ( u_flop18 D ) ( u_flop17 QN ) + USE SIGNAL ;
    - q18 ( u_flop19 SI ) ( u_flop19 D ) ( u_flop18 QN ) + USE SIGNAL ;
    - q19 ( u_flop20 SI ) ( u_flop20 D ) ( u_flop19 QN ) + USE SIGNAL ;
    - q2 ( u_flop3 SI ) ( u_flop3 D ) ( u_flop2 QN ) + USE SIGNAL ;
    - q20 ( u_flop21 SI ) ( u_flop21 D ) ( u_flop20 QN ) + USE SIGNAL ;
    - q21 ( u_flop22 SI ) ( u_flop22 D ) ( u_flop21 QN ) + USE SIGNAL ;
    - q22 ( u_flop23 SI ) ( u_flop23 D ) ( u_flop22 QN ) + USE SIGNAL ;
    - q23 ( u_flop24 SI ) ( u_flop24 D ) ( u_flop23 QN ) + USE SIGNAL ;
    - q24 ( u_flop25 SI ) ( u_flop25 D ) ( u_flop24 QN ) + USE SIGNAL ;
    - q25 ( u_flop26 SI ) ( u_flop26 D ) ( u_flop25 QN ) + USE SIGNAL ;
    - q26 ( u_flop27 SI ) ( u_flop27 D ) ( u_flop26 QN ) + USE SIGNAL ;
    - q27 ( u_flop28 SI ) ( u_flop28 D ) ( u_flop27 QN ) + USE SIGNAL ;
    - q28 ( u_flop29 SI ) ( u_flop29 D ) ( u_flop28 QN ) + USE SIGNAL ;
    - q29 ( u_flop30 SI ) ( u_flop30 D ) ( u_flop29 QN ) + USE SIGNAL ;
    - q3 ( u_flop4 SI ) ( u_flop4 D ) ( u_flop3 QN ) + USE SIGNAL ;
    - q30 ( u_flop31 SI ) ( u_flop31 D ) ( u_flop30 QN ) + USE SIGNAL ;
    - q31 ( u_flop32 SI ) ( u_flop32 D ) ( u_flop31 QN ) + USE SIGNAL ;
    - q32 ( u_flop33 SI ) ( u_flop33 D ) ( u_flop32 QN ) + USE SIGNAL ;
    - q33 ( u_flop34 SI ) ( u_flop34 D ) ( u_flop33 QN ) + USE SIGNAL ;
    - q34 ( u_flop35 SI ) ( u_flop35 D ) ( u_flop34 QN ) + USE SIGNAL ;
    - q35 ( u_flop36 SI ) ( u_flop36 D ) ( u_flop35 QN ) + USE SIGNAL ;
    - q36 ( u_flop37 SI ) ( u_flop37 D ) ( u_flop36 QN ) + USE SIGNAL ;
    - q37 ( u_flop38 SI ) ( u_flop38 D ) ( u_flop37 QN ) + USE SIGNAL ;
    - q38 ( u_flop39 SI ) ( u_flop39 D ) ( u_flop38 QN ) + USE SIGNAL ;
    - q39 ( u_out A ) ( u_flop39 QN ) + USE SIGNAL ;
    - q4 ( u_flop5 SI ) ( u_flop5 D ) ( u_flop4 QN ) + USE SIGNAL ;
    - q5 ( u_flop6 SI ) ( u_flop6 D ) ( u_flop5 QN ) + USE SIGNAL ;
    - q6 ( u_flop7 SI ) ( u_flop7 D ) ( u_flop6 QN ) + USE SIGNAL ;
    - q7 ( u_flop8 SI ) ( u_flop8 D ) ( u_flop7 QN ) + USE SIGNAL ;
    - q8 ( u_flop9 SI ) ( u_flop9 D ) ( u_flop8 QN ) + USE SIGNAL ;
    - q9 ( u_flop9 QN ) ( u_flop10 SI ) ( u_flop10 D ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_flop0 SI ) ( u_flop0 D ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( u_out Y ) + USE SIGNAL ;
    - shift_clk ( PIN shift_clk ) ( u_flop9 CLK ) ( u_flop8 CLK ) ( u_flop7 CLK ) ( u_flop6 CLK ) ( u_flop5 CLK ) ( u_flop4 CLK )
      ( u_flop39 CLK ) ( u_flop38 CLK ) ( u_flop37 CLK ) ( u_flop36 CLK ) ( u_flop35 CLK ) ( u_flop34 CLK ) ( u_flop33 CLK ) ( u_flop32 CLK )
      ( u_flop31 CLK ) ( u_flop30 CLK ) ( u_flop3 CLK ) ( u_flop29 CLK ) ( u_flop28 CLK ) ( u_flop27 CLK ) ( u_flop26 CLK ) ( u_flop25 CLK )
      ( u_flop24 CLK ) ( u_flop23 CLK ) ( u_flop22 CLK ) ( u_flop21 CLK ) ( u_flop20 CLK ) ( u_flop2 CLK ) ( u_flop19 CLK ) ( u_flop18 CLK )
      ( u_flop17 CLK ) ( u_flop16 CLK ) ( u_flop15 CLK ) ( u_flop14 CLK ) ( u_flop13 CLK ) ( u_flop12 CLK ) ( u_flop11 CLK ) ( u_flop10 CLK )
      ( u_flop1 CLK ) ( u_flop0 CLK ) + USE SIGNAL ;
    - test_scan_en ( PIN test_scan_en ) ( u_flop9 SE ) ( u_flop8 SE ) ( u_flop7 SE ) ( u_flop6 SE ) ( u_flop5 SE ) ( u_flop4 SE )
      ( u_flop39 SE ) ( u_flop38 SE ) ( u_flop37 SE ) ( u_flop36 SE ) ( u_flop35 SE ) ( u_flop34 SE ) ( u_flop33 SE ) ( u_flop32 SE )
      ( u_flop31 SE ) ( u_flop30 SE ) ( u_flop3 SE ) ( u_flop29 SE ) ( u_flop28 SE ) ( u_flop27 SE ) ( u_flop26 SE ) ( u_flop25 SE )
      ( u_flop24 SE ) ( u_flop23 SE ) ( u_flop22 SE ) ( u_flop21 SE ) ( u_flop20 SE ) ( u_flop2 SE ) ( u_flop19 SE ) ( u_flop18 SE )
      ( u_flop17 SE ) ( u_flop16 SE ) ( u_flop15 SE ) ( u_flop14 SE ) ( u_flop13 SE ) ( u_flop12 SE ) ( u_flop11 SE ) ( u_flop10 SE )
      ( u_flop1 SE ) ( u_flop0 SE ) + USE SIGNAL ;
END NETS
END DESIGN
