VERSION 5.8 ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - logic_0 INVx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - spare_00_00_0_nand2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
    - spare_00_00_0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 8100 1080 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_00_00_0_tie ( spare_00_00_0_tielo L ) ( spare_00_00_0_nand2x1_0 A ) ( spare_00_00_0_nand2x1_0 B ) + USE SIGNAL
      + ROUTED M2 ( 5400 1200 ) ( 8100 * ) VIA12
      NEW M1 ( 5400 1200 ) ( * 1400 ) ;
    - data ( logic_0 Y ) + USE SIGNAL
      + ROUTED M2 ( 1080 1200 ) ( 3000 * ) ;
END NETS
END DESIGN
