VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 143 ;
    - spare_0_inv INVx1_ASAP7_75t_R + PLACED ( 20000 18000 ) N ;
    - spare_0_inv_tie TIELOx1_ASAP7_75t_R + PLACED ( 20000 18270 ) FS ;
    - spare_0_nand NAND2x1_ASAP7_75t_R + PLACED ( 20500 18000 ) N ;
    - spare_0_nand_tie TIELOx1_ASAP7_75t_R + PLACED ( 20500 18270 ) FS ;
    - spare_0_nor NOR2x1_ASAP7_75t_R + PLACED ( 21000 18000 ) N ;
    - spare_0_nor_tie TIELOx1_ASAP7_75t_R + PLACED ( 21000 18270 ) FS ;
    - spare_0_aoi AOI22x1_ASAP7_75t_R + PLACED ( 21500 18000 ) N ;
    - spare_0_aoi_tie TIELOx1_ASAP7_75t_R + PLACED ( 21500 18270 ) FS ;
    - spare_0_xor XOR2x1_ASAP7_75t_R + PLACED ( 22000 18000 ) N ;
    - spare_0_xor_tie TIELOx1_ASAP7_75t_R + PLACED ( 22000 18270 ) FS ;
    - spare_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 22500 18000 ) N ;
    - spare_0_flop_tie TIELOx1_ASAP7_75t_R + PLACED ( 22500 18270 ) FS ;
    - spare_1_inv INVx1_ASAP7_75t_R + PLACED ( 52000 18000 ) N ;
    - spare_1_inv_tie TIELOx1_ASAP7_75t_R + PLACED ( 52000 18270 ) FS ;
    - spare_1_nand NAND2x1_ASAP7_75t_R + PLACED ( 52500 18000 ) N ;
    - spare_1_nand_tie TIELOx1_ASAP7_75t_R + PLACED ( 52500 18270 ) FS ;
    - spare_1_nor NOR2x1_ASAP7_75t_R + PLACED ( 53000 18000 ) N ;
    - spare_1_nor_tie TIELOx1_ASAP7_75t_R + PLACED ( 53000 18270 ) FS ;
    - spare_1_aoi AOI22x1_ASAP7_75t_R + PLACED ( 53500 18000 ) N ;
    - spare_1_aoi_tie TIELOx1_ASAP7_75t_R + PLACED ( 53500 18270 ) FS ;
    - spare_1_flop SDFHx1_ASAP7_75t_R + PLACED ( 54500 18000 ) N ;
    - spare_1_flop_tie TIELOx1_ASAP7_75t_R + PLACED ( 54500 18270 ) FS ;
    - u_logic_0 INVx2_ASAP7_75t_R + PLACED ( 26134 12715 ) N ;
    - u_logic_1 INVx2_ASAP7_75t_R + PLACED ( 44452 11303 ) N ;
    - u_logic_2 INVx2_ASAP7_75t_R + PLACED ( 38009 16582 ) N ;
    - u_logic_3 INVx2_ASAP7_75t_R + PLACED ( 11247 19133 ) N ;
    - u_logic_4 INVx2_ASAP7_75t_R + PLACED ( 10099 17805 ) N ;
    - u_logic_5 INVx2_ASAP7_75t_R + PLACED ( 11911 11632 ) N ;
    - u_logic_6 INVx2_ASAP7_75t_R + PLACED ( 31773 24883 ) N ;
    - u_logic_7 INVx2_ASAP7_75t_R + PLACED ( 14932 14018 ) N ;
    - u_logic_8 INVx2_ASAP7_75t_R + PLACED ( 43136 27058 ) N ;
    - u_logic_9 INVx2_ASAP7_75t_R + PLACED ( 40317 17140 ) N ;
    - u_logic_10 INVx2_ASAP7_75t_R + PLACED ( 62670 10838 ) N ;
    - u_logic_11 INVx2_ASAP7_75t_R + PLACED ( 56074 15212 ) N ;
    - u_logic_12 INVx2_ASAP7_75t_R + PLACED ( 16078 12120 ) N ;
    - u_logic_13 INVx2_ASAP7_75t_R + PLACED ( 25274 24690 ) N ;
    - u_logic_14 INVx2_ASAP7_75t_R + PLACED ( 18120 20468 ) N ;
    - u_logic_15 INVx2_ASAP7_75t_R + PLACED ( 43779 16703 ) N ;
    - u_logic_16 INVx2_ASAP7_75t_R + PLACED ( 38673 11130 ) N ;
    - u_logic_17 INVx2_ASAP7_75t_R + PLACED ( 11337 13707 ) N ;
    - u_logic_18 INVx2_ASAP7_75t_R + PLACED ( 46102 17696 ) N ;
    - u_logic_19 INVx2_ASAP7_75t_R + PLACED ( 25592 20540 ) N ;
    - u_logic_20 INVx2_ASAP7_75t_R + PLACED ( 33378 15395 ) N ;
    - u_logic_21 INVx2_ASAP7_75t_R + PLACED ( 52485 22581 ) N ;
    - u_logic_22 INVx2_ASAP7_75t_R + PLACED ( 21669 20339 ) N ;
    - u_logic_23 INVx2_ASAP7_75t_R + PLACED ( 37411 25752 ) N ;
    - u_logic_24 INVx2_ASAP7_75t_R + PLACED ( 48848 15182 ) N ;
    - u_logic_25 INVx2_ASAP7_75t_R + PLACED ( 62889 12125 ) N ;
    - u_logic_26 INVx2_ASAP7_75t_R + PLACED ( 31414 23628 ) N ;
    - u_logic_27 INVx2_ASAP7_75t_R + PLACED ( 16511 18801 ) N ;
    - u_logic_28 INVx2_ASAP7_75t_R + PLACED ( 10195 22027 ) N ;
    - u_logic_29 INVx2_ASAP7_75t_R + PLACED ( 50815 20314 ) N ;
    - u_logic_30 INVx2_ASAP7_75t_R + PLACED ( 57026 15647 ) N ;
    - u_logic_31 INVx2_ASAP7_75t_R + PLACED ( 46936 20698 ) N ;
    - u_logic_32 INVx2_ASAP7_75t_R + PLACED ( 40474 18211 ) N ;
    - u_logic_33 INVx2_ASAP7_75t_R + PLACED ( 55038 27004 ) N ;
    - u_logic_34 INVx2_ASAP7_75t_R + PLACED ( 34549 21954 ) N ;
    - u_logic_35 INVx2_ASAP7_75t_R + PLACED ( 11397 22626 ) N ;
    - u_logic_36 INVx2_ASAP7_75t_R + PLACED ( 44239 27875 ) N ;
    - u_logic_37 INVx2_ASAP7_75t_R + PLACED ( 54027 15122 ) N ;
    - u_logic_38 INVx2_ASAP7_75t_R + PLACED ( 29604 22035 ) N ;
    - u_logic_39 INVx2_ASAP7_75t_R + PLACED ( 9263 18310 ) N ;
    - u_logic_40 INVx2_ASAP7_75t_R + PLACED ( 17410 12107 ) N ;
    - u_logic_41 INVx2_ASAP7_75t_R + PLACED ( 11301 23828 ) N ;
    - u_logic_42 INVx2_ASAP7_75t_R + PLACED ( 15243 14457 ) N ;
    - u_logic_43 INVx2_ASAP7_75t_R + PLACED ( 29893 25685 ) N ;
    - u_logic_44 INVx2_ASAP7_75t_R + PLACED ( 12512 18085 ) N ;
    - u_logic_45 INVx2_ASAP7_75t_R + PLACED ( 38768 25900 ) N ;
    - u_logic_46 INVx2_ASAP7_75t_R + PLACED ( 53879 25551 ) N ;
    - u_logic_47 INVx2_ASAP7_75t_R + PLACED ( 23591 17475 ) N ;
    - u_logic_48 INVx2_ASAP7_75t_R + PLACED ( 28091 25915 ) N ;
    - u_logic_49 INVx2_ASAP7_75t_R + PLACED ( 61632 12716 ) N ;
    - u_logic_50 INVx2_ASAP7_75t_R + PLACED ( 17868 14175 ) N ;
    - u_logic_51 INVx2_ASAP7_75t_R + PLACED ( 21066 18729 ) N ;
    - u_logic_52 INVx2_ASAP7_75t_R + PLACED ( 40990 14729 ) N ;
    - u_logic_53 INVx2_ASAP7_75t_R + PLACED ( 8229 17541 ) N ;
    - u_logic_54 INVx2_ASAP7_75t_R + PLACED ( 28678 20194 ) N ;
    - u_logic_55 INVx2_ASAP7_75t_R + PLACED ( 61373 22428 ) N ;
    - u_logic_56 INVx2_ASAP7_75t_R + PLACED ( 36867 21116 ) N ;
    - u_logic_57 INVx2_ASAP7_75t_R + PLACED ( 45867 10971 ) N ;
    - u_logic_58 INVx2_ASAP7_75t_R + PLACED ( 58373 24039 ) N ;
    - u_logic_59 INVx2_ASAP7_75t_R + PLACED ( 56972 24361 ) N ;
    - u_logic_60 INVx2_ASAP7_75t_R + PLACED ( 29973 17181 ) N ;
    - u_logic_61 INVx2_ASAP7_75t_R + PLACED ( 13798 21417 ) N ;
    - u_logic_62 INVx2_ASAP7_75t_R + PLACED ( 11485 11212 ) N ;
    - u_logic_63 INVx2_ASAP7_75t_R + PLACED ( 19690 12921 ) N ;
    - u_logic_64 INVx2_ASAP7_75t_R + PLACED ( 27043 10946 ) N ;
    - u_logic_65 INVx2_ASAP7_75t_R + PLACED ( 8013 12722 ) N ;
    - u_logic_66 INVx2_ASAP7_75t_R + PLACED ( 13682 16544 ) N ;
    - u_logic_67 INVx2_ASAP7_75t_R + PLACED ( 9428 25737 ) N ;
    - u_logic_68 INVx2_ASAP7_75t_R + PLACED ( 42387 12673 ) N ;
    - u_logic_69 INVx2_ASAP7_75t_R + PLACED ( 22126 16253 ) N ;
    - u_logic_70 INVx2_ASAP7_75t_R + PLACED ( 28393 12211 ) N ;
    - u_logic_71 INVx2_ASAP7_75t_R + PLACED ( 55540 27875 ) N ;
    - u_logic_72 INVx2_ASAP7_75t_R + PLACED ( 34095 18709 ) N ;
    - u_logic_73 INVx2_ASAP7_75t_R + PLACED ( 12809 11839 ) N ;
    - u_logic_74 INVx2_ASAP7_75t_R + PLACED ( 27187 14765 ) N ;
    - u_logic_75 INVx2_ASAP7_75t_R + PLACED ( 54415 12905 ) N ;
    - u_logic_76 INVx2_ASAP7_75t_R + PLACED ( 9293 27117 ) N ;
    - u_logic_77 INVx2_ASAP7_75t_R + PLACED ( 37582 12638 ) N ;
    - u_logic_78 INVx2_ASAP7_75t_R + PLACED ( 38417 10486 ) N ;
    - u_logic_79 INVx2_ASAP7_75t_R + PLACED ( 37574 27613 ) N ;
    - u_logic_80 INVx2_ASAP7_75t_R + PLACED ( 56346 22531 ) N ;
    - u_logic_81 INVx2_ASAP7_75t_R + PLACED ( 22622 16600 ) N ;
    - u_logic_82 INVx2_ASAP7_75t_R + PLACED ( 17354 23894 ) N ;
    - u_logic_83 INVx2_ASAP7_75t_R + PLACED ( 37825 24022 ) N ;
    - u_logic_84 INVx2_ASAP7_75t_R + PLACED ( 26461 14014 ) N ;
    - u_logic_85 INVx2_ASAP7_75t_R + PLACED ( 53444 27728 ) N ;
    - u_logic_86 INVx2_ASAP7_75t_R + PLACED ( 55747 24509 ) N ;
    - u_logic_87 INVx2_ASAP7_75t_R + PLACED ( 53826 23317 ) N ;
    - u_logic_88 INVx2_ASAP7_75t_R + PLACED ( 20697 19317 ) N ;
    - u_logic_89 INVx2_ASAP7_75t_R + PLACED ( 27911 10521 ) N ;
    - u_logic_90 INVx2_ASAP7_75t_R + PLACED ( 9564 15029 ) N ;
    - u_logic_91 INVx2_ASAP7_75t_R + PLACED ( 22513 22465 ) N ;
    - u_logic_92 INVx2_ASAP7_75t_R + PLACED ( 61564 18050 ) N ;
    - u_logic_93 INVx2_ASAP7_75t_R + PLACED ( 60473 27784 ) N ;
    - u_logic_94 INVx2_ASAP7_75t_R + PLACED ( 61480 16563 ) N ;
    - u_logic_95 INVx2_ASAP7_75t_R + PLACED ( 20345 14083 ) N ;
    - u_logic_96 INVx2_ASAP7_75t_R + PLACED ( 19015 13678 ) N ;
    - u_logic_97 INVx2_ASAP7_75t_R + PLACED ( 42947 26205 ) N ;
    - u_logic_98 INVx2_ASAP7_75t_R + PLACED ( 55064 18630 ) N ;
    - u_logic_99 INVx2_ASAP7_75t_R + PLACED ( 44566 24393 ) N ;
    - u_logic_100 INVx2_ASAP7_75t_R + PLACED ( 12747 21890 ) N ;
    - u_logic_101 INVx2_ASAP7_75t_R + PLACED ( 58947 24081 ) N ;
    - u_logic_102 INVx2_ASAP7_75t_R + PLACED ( 50007 18604 ) N ;
    - u_logic_103 INVx2_ASAP7_75t_R + PLACED ( 17997 24204 ) N ;
    - u_logic_104 INVx2_ASAP7_75t_R + PLACED ( 26620 24414 ) N ;
    - u_logic_105 INVx2_ASAP7_75t_R + PLACED ( 62412 17125 ) N ;
    - u_logic_106 INVx2_ASAP7_75t_R + PLACED ( 30477 27042 ) N ;
    - u_logic_107 INVx2_ASAP7_75t_R + PLACED ( 48588 13060 ) N ;
    - u_logic_108 INVx2_ASAP7_75t_R + PLACED ( 15114 12720 ) N ;
    - u_logic_109 INVx2_ASAP7_75t_R + PLACED ( 58671 24517 ) N ;
    - u_logic_110 INVx2_ASAP7_75t_R + PLACED ( 16185 24877 ) N ;
    - u_logic_111 INVx2_ASAP7_75t_R + PLACED ( 62897 21830 ) N ;
    - u_logic_112 INVx2_ASAP7_75t_R + PLACED ( 27622 19875 ) N ;
    - u_logic_113 INVx2_ASAP7_75t_R + PLACED ( 15335 10256 ) N ;
    - u_logic_114 INVx2_ASAP7_75t_R + PLACED ( 62369 21694 ) N ;
    - u_logic_115 INVx2_ASAP7_75t_R + PLACED ( 37488 26805 ) N ;
    - u_logic_116 INVx2_ASAP7_75t_R + PLACED ( 32293 25691 ) N ;
    - u_logic_117 INVx2_ASAP7_75t_R + PLACED ( 54264 13798 ) N ;
    - u_logic_118 INVx2_ASAP7_75t_R + PLACED ( 22102 15273 ) N ;
    - u_logic_119 INVx2_ASAP7_75t_R + PLACED ( 78500 39000 ) N ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
