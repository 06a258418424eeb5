VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - gate INVx2_ASAP7_75t_R + PLACED ( 1134 2160 ) N ;
    - spare_00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - net_a ( gate Y ) ( spare_00_nand2_1 A )
      + ROUTED M2 ( 1200 2300 ) ( 2400 * ) ;
END NETS
END DESIGN
