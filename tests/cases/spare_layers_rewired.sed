s/( spare_00_00_0_nand2x1_0 A ) ( spare_00_00_0_nand2x1_0 B )/( spare_00_00_0_nand2x1_0 B )/
s/- data ( logic_0 Y )/- data ( logic_0 Y ) ( spare_00_00_0_nand2x1_0 A )/
s/^      + ROUTED M2 ( 1080 1200 ) ( 3000 \* ) ;/      + ROUTED M2 ( 1080 1200 ) ( 5400 * ) VIA23\n      NEW M3 ( 5400 1200 ) ( * 1600 ) ;/
