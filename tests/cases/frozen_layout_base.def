VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN frozen_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 21600 ) ;
TRACKS X 116 DO 250 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 270 STEP 80 LAYER M8 ;
TRACKS X 16 DO 313 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 337 STEP 64 LAYER M6 ;
TRACKS X 12 DO 418 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 450 STEP 48 LAYER M4 ;
TRACKS X 9 DO 557 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 600 STEP 36 LAYER M2 ;
TRACKS X 9 DO 557 STEP 36 LAYER M1 ;
VIAS 8 ;
    - via1_2_17928_18_1_498_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 498  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_120_544_7_1_340_80 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 308 48  + ENCLOSURE 11 0 0 11  + ROWCOL 7 1  ;
    - via7_8_120_544_7_1_340_80 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 308 48  + ENCLOSURE 0 0 11 16  + ROWCOL 7 1  ;
    - via8_9_1600_544_5_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 24 39 20  + ROWCOL 5 14  ;
END VIAS
COMPONENTS 5 ;
    - u_ram_a fakeram_256x128 + FIXED ( 1080 10800 ) FN ;
    - u_ram_b fakeram_256x128 + FIXED ( 10000 10800 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST
      + PLACED ( 5000 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 19008 * )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 19008 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 19008 1350 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 19008 2430 )
      NEW M5 120 + SHAPE STRIPE ( 4044 1080 ) ( 4044 9720 )
      NEW M5 120 + SHAPE STRIPE ( 9444 1080 ) ( 9444 9720 )
      NEW M6 288 + SHAPE STRIPE ( 1080 4976 ) ( 19008 4976 )
      NEW M7 120 + SHAPE STRIPE ( 4048 1080 ) ( 4048 9720 )
      NEW M6 54 + SHAPE DRCFILL ( 4048 4709 ) ( 4048 5243 )
      NEW M8 544 + SHAPE STRIPE ( 1080 5076 ) ( 19008 5076 )
      NEW M9 1600 + SHAPE STRIPE ( 4116 1080 ) ( 4116 9720 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 10044 1350 ) via1_2_17928_18_1_498_36_36
      NEW M2 0 + SHAPE STRIPE ( 4044 1350 ) VIA23_1_3_36_36
      NEW M3 0 + SHAPE STRIPE ( 4044 1350 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 4044 1350 ) VIA45_1_2_58_58
      NEW M5 0 + SHAPE STRIPE ( 4044 4976 ) via5_6_120_288_1_2_58_322
      NEW M6 0 + SHAPE STRIPE ( 4048 4976 ) via6_7_120_544_7_1_340_80
      NEW M7 0 + SHAPE STRIPE ( 4048 5076 ) via7_8_120_544_7_1_340_80
      NEW M8 0 + SHAPE STRIPE ( 4116 5076 ) via8_9_1600_544_5_14_114_114 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 19008 * )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 19008 1890 )
      NEW M5 120 + SHAPE STRIPE ( 4236 1080 ) ( 4236 9720 )
      NEW M6 288 + SHAPE STRIPE ( 1080 7664 ) ( 19008 7664 )
      NEW M7 120 + SHAPE STRIPE ( 4240 1080 ) ( 4240 9720 )
      NEW M8 544 + SHAPE STRIPE ( 1080 7796 ) ( 19008 7796 )
      NEW M9 1600 + SHAPE STRIPE ( 4276 1080 ) ( 4276 9720 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 10236 1890 ) via1_2_17928_18_1_498_36_36
      NEW M2 0 + SHAPE STRIPE ( 4236 1890 ) VIA23_1_3_36_36
      NEW M3 0 + SHAPE STRIPE ( 4236 1890 ) VIA34_1_2_58_52
      NEW M4 0 + SHAPE STRIPE ( 4236 1890 ) VIA45_1_2_58_58
      NEW M5 0 + SHAPE STRIPE ( 4236 7664 ) via5_6_120_288_1_2_58_322
      NEW M6 0 + SHAPE STRIPE ( 4240 7664 ) via6_7_120_544_7_1_340_80
      NEW M7 0 + SHAPE STRIPE ( 4240 7796 ) via7_8_120_544_7_1_340_80
      NEW M8 0 + SHAPE STRIPE ( 4276 7796 ) via8_9_1600_544_5_14_114_114 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
