VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 6000 ) ;
COMPONENTS 26 ;
    - spare_0_inv INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - spare_0_inv_tie TIELOx1_ASAP7_75t_R + PLACED ( 1000 2160 ) N ;
    - spare_0_nand NAND2x1_ASAP7_75t_R + PLACED ( 1540 1080 ) N ;
    - spare_0_nand_tie TIELOx1_ASAP7_75t_R + PLACED ( 1540 2160 ) N ;
    - spare_0_nor NOR2x1_ASAP7_75t_R + PLACED ( 2080 1080 ) N ;
    - spare_0_nor_tie TIELOx1_ASAP7_75t_R + PLACED ( 2080 2160 ) N ;
    - spare_0_aoi AOI22x1_ASAP7_75t_R + PLACED ( 2620 1080 ) N ;
    - spare_0_aoi_tie TIELOx1_ASAP7_75t_R + PLACED ( 2620 2160 ) N ;
    - spare_0_xor XOR2x1_ASAP7_75t_R + PLACED ( 3160 1080 ) N ;
    - spare_0_xor_tie TIELOx1_ASAP7_75t_R + PLACED ( 3160 2160 ) N ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 3700 1080 ) N ;
    - spare_0_flop_tie TIELOx1_ASAP7_75t_R + PLACED ( 3700 2160 ) N ;
    - spare_1_inv INVx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - spare_1_inv_tie TIELOx1_ASAP7_75t_R + PLACED ( 9000 2160 ) N ;
    - spare_1_nand NAND2x1_ASAP7_75t_R + PLACED ( 9540 1080 ) N ;
    - spare_1_nand_tie TIELOx1_ASAP7_75t_R + PLACED ( 9540 2160 ) N ;
    - spare_1_nor NOR2x1_ASAP7_75t_R + PLACED ( 10080 1080 ) N ;
    - spare_1_nor_tie TIELOx1_ASAP7_75t_R + PLACED ( 10080 2160 ) N ;
    - spare_1_aoi AOI22x1_ASAP7_75t_R + PLACED ( 10620 1080 ) N ;
    - spare_1_aoi_tie TIELOx1_ASAP7_75t_R + PLACED ( 10620 2160 ) N ;
    - spare_1_xor XOR2x1_ASAP7_75t_R + PLACED ( 11160 1080 ) N ;
    - spare_1_xor_tie TIELOx1_ASAP7_75t_R + PLACED ( 11160 2160 ) N ;
    - spare_1_flop SDFHx1_ASAP7_75t_R + PLACED ( 11700 1080 ) N ;
    - spare_1_flop_tie TIELOx1_ASAP7_75t_R + PLACED ( 11700 2160 ) N ;
    - logic_a INVx1_ASAP7_75t_R + PLACED ( 5000 3240 ) N ;
    - logic_b INVx1_ASAP7_75t_R + PLACED ( 6000 3240 ) N ;
END COMPONENTS
NETS 15 ;
    - spare_0_inv_low ( spare_0_inv_tie L )  + USE SIGNAL ;
    - spare_0_nand_low ( spare_0_nand_tie L ) ( spare_0_nand A ) ( spare_0_nand B ) + USE SIGNAL ;
    - spare_0_nor_low ( spare_0_nor_tie L ) ( spare_0_nor A ) ( spare_0_nor B ) + USE SIGNAL ;
    - spare_0_aoi_low ( spare_0_aoi_tie L ) ( spare_0_aoi A1 ) ( spare_0_aoi A2 ) ( spare_0_aoi B1 ) ( spare_0_aoi B2 ) + USE SIGNAL ;
    - spare_0_xor_low ( spare_0_xor_tie L ) ( spare_0_xor A ) ( spare_0_xor B ) + USE SIGNAL ;
    - spare_0_flop_low ( spare_0_flop_tie L ) ( spare_0_flop D ) + USE SIGNAL ;
    - spare_1_inv_low ( spare_1_inv_tie L ) ( spare_1_inv A ) + USE SIGNAL ;
    - spare_1_nand_low ( spare_1_nand_tie L ) ( spare_1_nand A ) ( spare_1_nand B ) + USE SIGNAL ;
    - spare_1_nor_low ( spare_1_nor_tie L ) ( spare_1_nor A ) ( spare_1_nor B ) + USE SIGNAL ;
    - spare_1_aoi_low ( spare_1_aoi_tie L ) ( spare_1_aoi A1 ) ( spare_1_aoi A2 ) ( spare_1_aoi B1 ) ( spare_1_aoi B2 ) + USE SIGNAL ;
    - spare_1_xor_low ( spare_1_xor_tie L ) ( spare_1_xor A ) ( spare_1_xor B ) + USE SIGNAL ;
    - spare_1_flop_low ( spare_1_flop_tie L ) ( spare_1_flop D ) + USE SIGNAL ;
    - chain ( spare_0_flop QN ) ( spare_1_flop SI ) + USE SIGNAL ;
    - middle ( logic_a Y ) ( spare_0_inv A ) + USE SIGNAL
      + ROUTED M2 ( 5000 3240 ) ( 1000 * ) ;
    - middle_n ( spare_0_inv Y ) ( logic_b A ) + USE SIGNAL ;
END NETS
END DESIGN
