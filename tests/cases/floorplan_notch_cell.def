VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ilb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 289980 ) ( 165240 289980 ) ( 165240 143100 ) ( 325080 143100 ) ( 325080 0 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5980 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 5980 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - inside INVx1_ASAP7_75t_L + PLACED ( 10044 1080 ) N ;
    - in_notch INVx1_ASAP7_75t_L + PLACED ( 250020 200070 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
