# Written by tests/cases/spare_check_used_good/generate_cases.py; edit that script, not this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 32400 12960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 560 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 560 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 560 BY 1 STEP 54 0 ;
GCELLGRID X 0 DO 57 STEP 570 ;
GCELLGRID Y 0 DO 23 STEP 570 ;
COMPONENTS 177 ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;
    - reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 2808 1080 ) N ;
    - reg_2 SDFHx1_ASAP7_75t_R + PLACED ( 4536 1080 ) N ;
    - reg_3 SDFHx1_ASAP7_75t_R + PLACED ( 6264 1080 ) N ;
    - reg_4 SDFHx1_ASAP7_75t_R + PLACED ( 7992 1080 ) N ;
    - reg_5 SDFHx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - reg_6 SDFHx1_ASAP7_75t_R + PLACED ( 11448 1080 ) N ;
    - reg_7 SDFHx1_ASAP7_75t_R + PLACED ( 13176 1080 ) N ;
    - reg_8 SDFHx1_ASAP7_75t_R + PLACED ( 14904 1080 ) N ;
    - reg_9 SDFHx1_ASAP7_75t_R + PLACED ( 16632 1080 ) N ;
    - reg_10 SDFHx1_ASAP7_75t_R + PLACED ( 18360 1080 ) N ;
    - reg_11 SDFHx1_ASAP7_75t_R + PLACED ( 20088 1080 ) N ;
    - reg_12 SDFHx1_ASAP7_75t_R + PLACED ( 21816 1080 ) N ;
    - reg_13 SDFHx1_ASAP7_75t_R + PLACED ( 23544 1080 ) N ;
    - reg_14 SDFHx1_ASAP7_75t_R + PLACED ( 25272 1080 ) N ;
    - reg_15 SDFHx1_ASAP7_75t_R + PLACED ( 27000 1080 ) N ;
    - reg_16 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - reg_17 SDFHx1_ASAP7_75t_R + PLACED ( 2808 1350 ) FS ;
    - reg_18 SDFHx1_ASAP7_75t_R + PLACED ( 4536 1350 ) FS ;
    - reg_19 SDFHx1_ASAP7_75t_R + PLACED ( 6264 1350 ) FS ;
    - reg_20 SDFHx1_ASAP7_75t_R + PLACED ( 7992 1350 ) FS ;
    - reg_21 SDFHx1_ASAP7_75t_R + PLACED ( 9720 1350 ) FS ;
    - reg_22 SDFHx1_ASAP7_75t_R + PLACED ( 11448 1350 ) FS ;
    - reg_23 SDFHx1_ASAP7_75t_R + PLACED ( 13176 1350 ) FS ;
    - reg_24 SDFHx1_ASAP7_75t_R + PLACED ( 14904 1350 ) FS ;
    - reg_25 SDFHx1_ASAP7_75t_R + PLACED ( 16632 1350 ) FS ;
    - reg_26 SDFHx1_ASAP7_75t_R + PLACED ( 18360 1350 ) FS ;
    - reg_27 SDFHx1_ASAP7_75t_R + PLACED ( 20088 1350 ) FS ;
    - reg_28 SDFHx1_ASAP7_75t_R + PLACED ( 21816 1350 ) FS ;
    - reg_29 SDFHx1_ASAP7_75t_R + PLACED ( 23544 1350 ) FS ;
    - reg_30 SDFHx1_ASAP7_75t_R + PLACED ( 25272 1350 ) FS ;
    - reg_31 SDFHx1_ASAP7_75t_R + PLACED ( 27000 1350 ) FS ;
    - reg_32 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - reg_33 SDFHx1_ASAP7_75t_R + PLACED ( 2808 1620 ) N ;
    - reg_34 SDFHx1_ASAP7_75t_R + PLACED ( 4536 1620 ) N ;
    - reg_35 SDFHx1_ASAP7_75t_R + PLACED ( 6264 1620 ) N ;
    - reg_36 SDFHx1_ASAP7_75t_R + PLACED ( 7992 1620 ) N ;
    - reg_37 SDFHx1_ASAP7_75t_R + PLACED ( 9720 1620 ) N ;
    - reg_38 SDFHx1_ASAP7_75t_R + PLACED ( 11448 1620 ) N ;
    - reg_39 SDFHx1_ASAP7_75t_R + PLACED ( 13176 1620 ) N ;
    - reg_40 SDFHx1_ASAP7_75t_R + PLACED ( 14904 1620 ) N ;
    - reg_41 SDFHx1_ASAP7_75t_R + PLACED ( 16632 1620 ) N ;
    - reg_42 SDFHx1_ASAP7_75t_R + PLACED ( 18360 1620 ) N ;
    - reg_43 SDFHx1_ASAP7_75t_R + PLACED ( 20088 1620 ) N ;
    - reg_44 SDFHx1_ASAP7_75t_R + PLACED ( 21816 1620 ) N ;
    - reg_45 SDFHx1_ASAP7_75t_R + PLACED ( 23544 1620 ) N ;
    - reg_46 SDFHx1_ASAP7_75t_R + PLACED ( 25272 1620 ) N ;
    - reg_47 SDFHx1_ASAP7_75t_R + PLACED ( 27000 1620 ) N ;
    - reg_48 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - reg_49 SDFHx1_ASAP7_75t_R + PLACED ( 2808 1890 ) FS ;
    - reg_50 SDFHx1_ASAP7_75t_R + PLACED ( 4536 1890 ) FS ;
    - reg_51 SDFHx1_ASAP7_75t_R + PLACED ( 6264 1890 ) FS ;
    - reg_52 SDFHx1_ASAP7_75t_R + PLACED ( 7992 1890 ) FS ;
    - reg_53 SDFHx1_ASAP7_75t_R + PLACED ( 9720 1890 ) FS ;
    - reg_54 SDFHx1_ASAP7_75t_R + PLACED ( 11448 1890 ) FS ;
    - reg_55 SDFHx1_ASAP7_75t_R + PLACED ( 13176 1890 ) FS ;
    - reg_56 SDFHx1_ASAP7_75t_R + PLACED ( 14904 1890 ) FS ;
    - reg_57 SDFHx1_ASAP7_75t_R + PLACED ( 16632 1890 ) FS ;
    - reg_58 SDFHx1_ASAP7_75t_R + PLACED ( 18360 1890 ) FS ;
    - reg_59 SDFHx1_ASAP7_75t_R + PLACED ( 20088 1890 ) FS ;
    - reg_60 SDFHx1_ASAP7_75t_R + PLACED ( 21816 1890 ) FS ;
    - reg_61 SDFHx1_ASAP7_75t_R + PLACED ( 23544 1890 ) FS ;
    - reg_62 SDFHx1_ASAP7_75t_R + PLACED ( 25272 1890 ) FS ;
    - reg_63 SDFHx1_ASAP7_75t_R + PLACED ( 27000 1890 ) FS ;
    - reg_64 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - reg_65 SDFHx1_ASAP7_75t_R + PLACED ( 2808 2160 ) N ;
    - reg_66 SDFHx1_ASAP7_75t_R + PLACED ( 4536 2160 ) N ;
    - reg_67 SDFHx1_ASAP7_75t_R + PLACED ( 6264 2160 ) N ;
    - reg_68 SDFHx1_ASAP7_75t_R + PLACED ( 7992 2160 ) N ;
    - reg_69 SDFHx1_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - reg_70 SDFHx1_ASAP7_75t_R + PLACED ( 11448 2160 ) N ;
    - reg_71 SDFHx1_ASAP7_75t_R + PLACED ( 13176 2160 ) N ;
    - reg_72 SDFHx1_ASAP7_75t_R + PLACED ( 14904 2160 ) N ;
    - reg_73 SDFHx1_ASAP7_75t_R + PLACED ( 16632 2160 ) N ;
    - reg_74 SDFHx1_ASAP7_75t_R + PLACED ( 18360 2160 ) N ;
    - reg_75 SDFHx1_ASAP7_75t_R + PLACED ( 20088 2160 ) N ;
    - reg_76 SDFHx1_ASAP7_75t_R + PLACED ( 21816 2160 ) N ;
    - reg_77 SDFHx1_ASAP7_75t_R + PLACED ( 23544 2160 ) N ;
    - reg_78 SDFHx1_ASAP7_75t_R + PLACED ( 25272 2160 ) N ;
    - reg_79 SDFHx1_ASAP7_75t_R + PLACED ( 27000 2160 ) N ;
    - reg_80 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - reg_81 SDFHx1_ASAP7_75t_R + PLACED ( 2808 2430 ) FS ;
    - reg_82 SDFHx1_ASAP7_75t_R + PLACED ( 4536 2430 ) FS ;
    - reg_83 SDFHx1_ASAP7_75t_R + PLACED ( 6264 2430 ) FS ;
    - reg_84 SDFHx1_ASAP7_75t_R + PLACED ( 7992 2430 ) FS ;
    - reg_85 SDFHx1_ASAP7_75t_R + PLACED ( 9720 2430 ) FS ;
    - reg_86 SDFHx1_ASAP7_75t_R + PLACED ( 11448 2430 ) FS ;
    - reg_87 SDFHx1_ASAP7_75t_R + PLACED ( 13176 2430 ) FS ;
    - reg_88 SDFHx1_ASAP7_75t_R + PLACED ( 14904 2430 ) FS ;
    - reg_89 SDFHx1_ASAP7_75t_R + PLACED ( 16632 2430 ) FS ;
    - reg_90 SDFHx1_ASAP7_75t_R + PLACED ( 18360 2430 ) FS ;
    - reg_91 SDFHx1_ASAP7_75t_R + PLACED ( 20088 2430 ) FS ;
    - reg_92 SDFHx1_ASAP7_75t_R + PLACED ( 21816 2430 ) FS ;
    - reg_93 SDFHx1_ASAP7_75t_R + PLACED ( 23544 2430 ) FS ;
    - reg_94 SDFHx1_ASAP7_75t_R + PLACED ( 25272 2430 ) FS ;
    - reg_95 SDFHx1_ASAP7_75t_R + PLACED ( 27000 2430 ) FS ;
    - reg_96 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - reg_97 SDFHx1_ASAP7_75t_R + PLACED ( 2808 2700 ) N ;
    - reg_98 SDFHx1_ASAP7_75t_R + PLACED ( 4536 2700 ) N ;
    - reg_99 SDFHx1_ASAP7_75t_R + PLACED ( 6264 2700 ) N ;
    - u_registers.apb_prdata\[5\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 7992 2700 ) N ;
    - reg_101 SDFHx1_ASAP7_75t_R + PLACED ( 9720 2700 ) N ;
    - reg_102 SDFHx1_ASAP7_75t_R + PLACED ( 11448 2700 ) N ;
    - reg_103 SDFHx1_ASAP7_75t_R + PLACED ( 13176 2700 ) N ;
    - reg_104 SDFHx1_ASAP7_75t_R + PLACED ( 14904 2700 ) N ;
    - reg_105 SDFHx1_ASAP7_75t_R + PLACED ( 16632 2700 ) N ;
    - reg_106 SDFHx1_ASAP7_75t_R + PLACED ( 18360 2700 ) N ;
    - reg_107 SDFHx1_ASAP7_75t_R + PLACED ( 20088 2700 ) N ;
    - reg_108 SDFHx1_ASAP7_75t_R + PLACED ( 21816 2700 ) N ;
    - reg_109 SDFHx1_ASAP7_75t_R + PLACED ( 23544 2700 ) N ;
    - reg_110 SDFHx1_ASAP7_75t_R + PLACED ( 25272 2700 ) N ;
    - reg_111 SDFHx1_ASAP7_75t_R + PLACED ( 27000 2700 ) N ;
    - reg_112 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - reg_113 SDFHx1_ASAP7_75t_R + PLACED ( 2808 2970 ) FS ;
    - reg_114 SDFHx1_ASAP7_75t_R + PLACED ( 4536 2970 ) FS ;
    - reg_115 SDFHx1_ASAP7_75t_R + PLACED ( 6264 2970 ) FS ;
    - reg_116 SDFHx1_ASAP7_75t_R + PLACED ( 7992 2970 ) FS ;
    - reg_117 SDFHx1_ASAP7_75t_R + PLACED ( 9720 2970 ) FS ;
    - reg_118 SDFHx1_ASAP7_75t_R + PLACED ( 11448 2970 ) FS ;
    - reg_119 SDFHx1_ASAP7_75t_R + PLACED ( 13176 2970 ) FS ;
    - u_registers.apb_prdata\[6\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 14904 2970 ) FS ;
    - reg_121 SDFHx1_ASAP7_75t_R + PLACED ( 16632 2970 ) FS ;
    - reg_122 SDFHx1_ASAP7_75t_R + PLACED ( 18360 2970 ) FS ;
    - reg_123 SDFHx1_ASAP7_75t_R + PLACED ( 20088 2970 ) FS ;
    - reg_124 SDFHx1_ASAP7_75t_R + PLACED ( 21816 2970 ) FS ;
    - reg_125 SDFHx1_ASAP7_75t_R + PLACED ( 23544 2970 ) FS ;
    - reg_126 SDFHx1_ASAP7_75t_R + PLACED ( 25272 2970 ) FS ;
    - reg_127 SDFHx1_ASAP7_75t_R + PLACED ( 27000 2970 ) FS ;
    - reg_128 SDFHx1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - reg_129 SDFHx1_ASAP7_75t_R + PLACED ( 2808 3240 ) N ;
    - reg_130 SDFHx1_ASAP7_75t_R + PLACED ( 4536 3240 ) N ;
    - reg_131 SDFHx1_ASAP7_75t_R + PLACED ( 6264 3240 ) N ;
    - reg_132 SDFHx1_ASAP7_75t_R + PLACED ( 7992 3240 ) N ;
    - reg_133 SDFHx1_ASAP7_75t_R + PLACED ( 9720 3240 ) N ;
    - reg_134 SDFHx1_ASAP7_75t_R + PLACED ( 11448 3240 ) N ;
    - reg_135 SDFHx1_ASAP7_75t_R + PLACED ( 13176 3240 ) N ;
    - reg_136 SDFHx1_ASAP7_75t_R + PLACED ( 14904 3240 ) N ;
    - reg_137 SDFHx1_ASAP7_75t_R + PLACED ( 16632 3240 ) N ;
    - reg_138 SDFHx1_ASAP7_75t_R + PLACED ( 18360 3240 ) N ;
    - reg_139 SDFHx1_ASAP7_75t_R + PLACED ( 20088 3240 ) N ;
    - reg_140 SDFHx1_ASAP7_75t_R + PLACED ( 21816 3240 ) N ;
    - reg_141 SDFHx1_ASAP7_75t_R + PLACED ( 23544 3240 ) N ;
    - reg_142 SDFHx1_ASAP7_75t_R + PLACED ( 25272 3240 ) N ;
    - reg_143 SDFHx1_ASAP7_75t_R + PLACED ( 27000 3240 ) N ;
    - reg_144 SDFHx1_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
    - reg_145 SDFHx1_ASAP7_75t_R + PLACED ( 2808 3510 ) FS ;
    - reg_146 SDFHx1_ASAP7_75t_R + PLACED ( 4536 3510 ) FS ;
    - reg_147 SDFHx1_ASAP7_75t_R + PLACED ( 6264 3510 ) FS ;
    - reg_148 SDFHx1_ASAP7_75t_R + PLACED ( 7992 3510 ) FS ;
    - reg_149 SDFHx1_ASAP7_75t_R + PLACED ( 9720 3510 ) FS ;
    - reg_150 SDFHx1_ASAP7_75t_R + PLACED ( 11448 3510 ) FS ;
    - reg_151 SDFHx1_ASAP7_75t_R + PLACED ( 13176 3510 ) FS ;
    - reg_152 SDFHx1_ASAP7_75t_R + PLACED ( 14904 3510 ) FS ;
    - reg_153 SDFHx1_ASAP7_75t_R + PLACED ( 16632 3510 ) FS ;
    - reg_154 SDFHx1_ASAP7_75t_R + PLACED ( 18360 3510 ) FS ;
    - reg_155 SDFHx1_ASAP7_75t_R + PLACED ( 20088 3510 ) FS ;
    - reg_156 SDFHx1_ASAP7_75t_R + PLACED ( 21816 3510 ) FS ;
    - reg_157 SDFHx1_ASAP7_75t_R + PLACED ( 23544 3510 ) FS ;
    - reg_158 SDFHx1_ASAP7_75t_R + PLACED ( 25272 3510 ) FS ;
    - reg_159 SDFHx1_ASAP7_75t_R + PLACED ( 27000 3510 ) FS ;
    - spare_a0_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 6210 4590 ) FS ;
    - spare_a0_inv_0 INVx1_ASAP7_75t_R + FIXED ( 6372 4590 ) FS ;
    - spare_a0_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 6210 4860 ) N ;
    - spare_a0_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 6372 4860 ) N ;
    - spare_a0_tie_2 TIELOx1_ASAP7_75t_R + FIXED ( 6210 5130 ) FS ;
    - spare_a0_ao22_0 AO22x1_ASAP7_75t_R + FIXED ( 6372 5130 ) FS ;
    - spare_a0_tie_3 TIELOx1_ASAP7_75t_R + FIXED ( 6210 5400 ) N ;
    - spare_a0_clk_flop_0 DFFHQNx1_ASAP7_75t_R + FIXED ( 6372 5400 ) N ;
    - spare_a1_tie_0 TIELOx1_ASAP7_75t_R + FIXED ( 19980 4590 ) FS ;
    - spare_a1_inv_0 INVx1_ASAP7_75t_R + FIXED ( 20142 4590 ) FS ;
    - spare_a1_tie_1 TIELOx1_ASAP7_75t_R + FIXED ( 19980 4860 ) N ;
    - spare_a1_nand2_0 NAND2xp5_ASAP7_75t_R + FIXED ( 20142 4860 ) N ;
    - spare_a1_tie_2 TIELOx1_ASAP7_75t_R + FIXED ( 19980 5130 ) FS ;
    - spare_a1_ao22_0 AO22x1_ASAP7_75t_R + FIXED ( 20142 5130 ) FS ;
    - spare_a1_tie_3 TIELOx1_ASAP7_75t_R + FIXED ( 19980 5400 ) N ;
    - spare_a1_clk_flop_0 DFFHQNx1_ASAP7_75t_R + FIXED ( 20142 5400 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 48 96 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 48 1944 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -48 -12 ) ( 48 12 )
        + PLACED ( 32352 3888 ) N ;
END PINS
NETS 174 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clknet_0 ( clkbuf_0 Y ) ( reg_0 CLK ) ( reg_1 CLK ) ( reg_2 CLK ) ( reg_3 CLK ) ( reg_4 CLK ) ( reg_5 CLK ) ( reg_6 CLK ) ( reg_7 CLK ) ( reg_8 CLK ) ( reg_9 CLK ) ( reg_10 CLK ) ( reg_11 CLK ) ( reg_12 CLK ) ( reg_13 CLK ) ( reg_14 CLK ) ( reg_15 CLK ) ( reg_16 CLK ) ( reg_17 CLK ) ( reg_18 CLK ) ( reg_19 CLK ) ( reg_20 CLK ) ( reg_21 CLK ) ( reg_22 CLK ) ( reg_23 CLK ) ( reg_24 CLK ) ( reg_25 CLK ) ( reg_26 CLK ) ( reg_27 CLK ) ( reg_28 CLK ) ( reg_29 CLK ) ( reg_30 CLK ) ( reg_31 CLK ) ( reg_32 CLK ) ( reg_33 CLK ) ( reg_34 CLK ) ( reg_35 CLK ) ( reg_36 CLK ) ( reg_37 CLK ) ( reg_38 CLK ) ( reg_39 CLK ) ( reg_40 CLK ) ( reg_41 CLK ) ( reg_42 CLK ) ( reg_43 CLK ) ( reg_44 CLK ) ( reg_45 CLK ) ( reg_46 CLK ) ( reg_47 CLK ) ( reg_48 CLK ) ( reg_49 CLK ) ( reg_50 CLK ) ( reg_51 CLK ) ( reg_52 CLK ) ( reg_53 CLK ) ( reg_54 CLK ) ( reg_55 CLK ) ( reg_56 CLK ) ( reg_57 CLK ) ( reg_58 CLK ) ( reg_59 CLK ) ( reg_60 CLK ) ( reg_61 CLK ) ( reg_62 CLK ) ( reg_63 CLK ) ( reg_64 CLK ) ( reg_65 CLK ) ( reg_66 CLK ) ( reg_67 CLK ) ( reg_68 CLK ) ( reg_69 CLK ) ( reg_70 CLK ) ( reg_71 CLK ) ( reg_72 CLK ) ( reg_73 CLK ) ( reg_74 CLK ) ( reg_75 CLK ) ( reg_76 CLK ) ( reg_77 CLK ) ( reg_78 CLK ) ( reg_79 CLK ) ( reg_80 CLK ) ( reg_81 CLK ) ( reg_82 CLK ) ( reg_83 CLK ) ( reg_84 CLK ) ( reg_85 CLK ) ( reg_86 CLK ) ( reg_87 CLK ) ( reg_88 CLK ) ( reg_89 CLK ) ( reg_90 CLK ) ( reg_91 CLK ) ( reg_92 CLK ) ( reg_93 CLK ) ( reg_94 CLK ) ( reg_95 CLK ) ( reg_96 CLK ) ( reg_97 CLK ) ( reg_98 CLK ) ( reg_99 CLK ) ( u_registers.apb_prdata\[5\]$_DFFE_PP_ CLK ) ( reg_101 CLK ) ( reg_102 CLK ) ( reg_103 CLK ) ( reg_104 CLK ) ( reg_105 CLK ) ( reg_106 CLK ) ( reg_107 CLK ) ( reg_108 CLK ) ( reg_109 CLK ) ( reg_110 CLK ) ( reg_111 CLK ) ( reg_112 CLK ) ( reg_113 CLK ) ( reg_114 CLK ) ( reg_115 CLK ) ( reg_116 CLK ) ( reg_117 CLK ) ( reg_118 CLK ) ( reg_119 CLK ) ( u_registers.apb_prdata\[6\]$_DFFE_PP_ CLK ) ( reg_121 CLK ) ( reg_122 CLK ) ( reg_123 CLK ) ( reg_124 CLK ) ( reg_125 CLK ) ( reg_126 CLK ) ( reg_127 CLK ) ( reg_128 CLK ) ( reg_129 CLK ) ( reg_130 CLK ) ( reg_131 CLK ) ( reg_132 CLK ) ( reg_133 CLK ) ( reg_134 CLK ) ( reg_135 CLK ) ( reg_136 CLK ) ( reg_137 CLK ) ( reg_138 CLK ) ( reg_139 CLK ) ( reg_140 CLK ) ( reg_141 CLK ) ( reg_142 CLK ) ( reg_143 CLK ) ( reg_144 CLK ) ( reg_145 CLK ) ( reg_146 CLK ) ( reg_147 CLK ) ( reg_148 CLK ) ( reg_149 CLK ) ( reg_150 CLK ) ( reg_151 CLK ) ( reg_152 CLK ) ( reg_153 CLK ) ( reg_154 CLK ) ( reg_155 CLK ) ( reg_156 CLK ) ( reg_157 CLK ) ( reg_158 CLK ) ( reg_159 CLK ) ( spare_a0_clk_flop_0 CLK ) ( spare_a1_clk_flop_0 CLK ) + USE CLOCK ;
    - din ( PIN din ) ( reg_0 D ) + USE SIGNAL ;
    - n_reg_0 ( reg_0 QN ) ( reg_1 D ) + USE SIGNAL ;
    - n_reg_1 ( reg_1 QN ) ( reg_2 D ) + USE SIGNAL ;
    - n_reg_2 ( reg_2 QN ) ( reg_3 D ) + USE SIGNAL ;
    - n_reg_3 ( reg_3 QN ) ( reg_4 D ) + USE SIGNAL ;
    - n_reg_4 ( reg_4 QN ) ( reg_5 D ) + USE SIGNAL ;
    - n_reg_5 ( reg_5 QN ) ( reg_6 D ) + USE SIGNAL ;
    - n_reg_6 ( reg_6 QN ) ( reg_7 D ) + USE SIGNAL ;
    - n_reg_7 ( reg_7 QN ) ( reg_8 D ) + USE SIGNAL ;
    - n_reg_8 ( reg_8 QN ) ( reg_9 D ) + USE SIGNAL ;
    - n_reg_9 ( reg_9 QN ) ( reg_10 D ) + USE SIGNAL ;
    - n_reg_10 ( reg_10 QN ) ( reg_11 D ) + USE SIGNAL ;
    - n_reg_11 ( reg_11 QN ) ( reg_12 D ) + USE SIGNAL ;
    - n_reg_12 ( reg_12 QN ) ( reg_13 D ) + USE SIGNAL ;
    - n_reg_13 ( reg_13 QN ) ( reg_14 D ) + USE SIGNAL ;
    - n_reg_14 ( reg_14 QN ) ( reg_15 D ) + USE SIGNAL ;
    - n_reg_15 ( reg_15 QN ) ( reg_16 D ) + USE SIGNAL ;
    - n_reg_16 ( reg_16 QN ) ( reg_17 D ) + USE SIGNAL ;
    - n_reg_17 ( reg_17 QN ) ( reg_18 D ) + USE SIGNAL ;
    - n_reg_18 ( reg_18 QN ) ( reg_19 D ) + USE SIGNAL ;
    - n_reg_19 ( reg_19 QN ) ( reg_20 D ) + USE SIGNAL ;
    - n_reg_20 ( reg_20 QN ) ( reg_21 D ) + USE SIGNAL ;
    - n_reg_21 ( reg_21 QN ) ( reg_22 D ) + USE SIGNAL ;
    - n_reg_22 ( reg_22 QN ) ( reg_23 D ) + USE SIGNAL ;
    - n_reg_23 ( reg_23 QN ) ( reg_24 D ) + USE SIGNAL ;
    - n_reg_24 ( reg_24 QN ) ( reg_25 D ) + USE SIGNAL ;
    - n_reg_25 ( reg_25 QN ) ( reg_26 D ) + USE SIGNAL ;
    - n_reg_26 ( reg_26 QN ) ( reg_27 D ) + USE SIGNAL ;
    - n_reg_27 ( reg_27 QN ) ( reg_28 D ) + USE SIGNAL ;
    - n_reg_28 ( reg_28 QN ) ( reg_29 D ) + USE SIGNAL ;
    - n_reg_29 ( reg_29 QN ) ( reg_30 D ) + USE SIGNAL ;
    - n_reg_30 ( reg_30 QN ) ( reg_31 D ) + USE SIGNAL ;
    - n_reg_31 ( reg_31 QN ) ( reg_32 D ) + USE SIGNAL ;
    - n_reg_32 ( reg_32 QN ) ( reg_33 D ) + USE SIGNAL ;
    - n_reg_33 ( reg_33 QN ) ( reg_34 D ) + USE SIGNAL ;
    - n_reg_34 ( reg_34 QN ) ( reg_35 D ) + USE SIGNAL ;
    - n_reg_35 ( reg_35 QN ) ( reg_36 D ) + USE SIGNAL ;
    - n_reg_36 ( reg_36 QN ) ( reg_37 D ) + USE SIGNAL ;
    - n_reg_37 ( reg_37 QN ) ( reg_38 D ) + USE SIGNAL ;
    - n_reg_38 ( reg_38 QN ) ( reg_39 D ) + USE SIGNAL ;
    - n_reg_39 ( reg_39 QN ) ( reg_40 D ) + USE SIGNAL ;
    - n_reg_40 ( reg_40 QN ) ( reg_41 D ) ( spare_a1_nand2_0 A ) + USE SIGNAL ;
    - n_reg_41 ( reg_41 QN ) ( reg_42 D ) ( spare_a1_nand2_0 B ) + USE SIGNAL ;
    - n_reg_42 ( reg_42 QN ) ( reg_43 D ) + USE SIGNAL ;
    - n_reg_43 ( reg_43 QN ) ( reg_44 D ) + USE SIGNAL ;
    - n_reg_44 ( reg_44 QN ) ( reg_45 D ) + USE SIGNAL ;
    - n_reg_45 ( reg_45 QN ) ( reg_46 D ) + USE SIGNAL ;
    - n_reg_46 ( reg_46 QN ) ( reg_47 D ) + USE SIGNAL ;
    - n_reg_47 ( reg_47 QN ) ( reg_48 D ) + USE SIGNAL ;
    - n_reg_48 ( reg_48 QN ) ( reg_49 D ) + USE SIGNAL ;
    - n_reg_49 ( reg_49 QN ) ( reg_50 D ) + USE SIGNAL ;
    - n_reg_50 ( reg_50 QN ) ( reg_51 D ) + USE SIGNAL ;
    - n_reg_51 ( reg_51 QN ) ( reg_52 D ) + USE SIGNAL ;
    - n_reg_52 ( reg_52 QN ) ( reg_53 D ) + USE SIGNAL ;
    - n_reg_53 ( reg_53 QN ) ( reg_54 D ) + USE SIGNAL ;
    - n_reg_54 ( reg_54 QN ) ( reg_55 D ) + USE SIGNAL ;
    - n_reg_55 ( reg_55 QN ) ( reg_56 D ) + USE SIGNAL ;
    - n_reg_56 ( reg_56 QN ) ( reg_57 D ) + USE SIGNAL ;
    - n_reg_57 ( reg_57 QN ) ( reg_58 D ) + USE SIGNAL ;
    - n_reg_58 ( reg_58 QN ) ( reg_59 D ) + USE SIGNAL ;
    - n_reg_59 ( reg_59 QN ) ( reg_60 D ) + USE SIGNAL ;
    - n_reg_60 ( reg_60 QN ) ( reg_61 D ) + USE SIGNAL ;
    - n_reg_61 ( reg_61 QN ) ( reg_62 D ) + USE SIGNAL ;
    - n_reg_62 ( reg_62 QN ) ( reg_63 D ) + USE SIGNAL ;
    - n_reg_63 ( reg_63 QN ) ( reg_64 D ) + USE SIGNAL ;
    - n_reg_64 ( reg_64 QN ) ( reg_65 D ) + USE SIGNAL ;
    - n_reg_65 ( reg_65 QN ) ( reg_66 D ) + USE SIGNAL ;
    - n_reg_66 ( reg_66 QN ) ( reg_67 D ) + USE SIGNAL ;
    - n_reg_67 ( reg_67 QN ) ( reg_68 D ) + USE SIGNAL ;
    - n_reg_68 ( reg_68 QN ) ( reg_69 D ) + USE SIGNAL ;
    - n_reg_69 ( reg_69 QN ) ( reg_70 D ) + USE SIGNAL ;
    - n_reg_70 ( reg_70 QN ) ( reg_71 D ) + USE SIGNAL ;
    - n_reg_71 ( reg_71 QN ) ( reg_72 D ) + USE SIGNAL ;
    - n_reg_72 ( reg_72 QN ) ( reg_73 D ) + USE SIGNAL ;
    - n_reg_73 ( reg_73 QN ) ( reg_74 D ) + USE SIGNAL ;
    - n_reg_74 ( reg_74 QN ) ( reg_75 D ) + USE SIGNAL ;
    - n_reg_75 ( reg_75 QN ) ( reg_76 D ) + USE SIGNAL ;
    - n_reg_76 ( reg_76 QN ) ( reg_77 D ) + USE SIGNAL ;
    - n_reg_77 ( reg_77 QN ) ( reg_78 D ) + USE SIGNAL ;
    - n_reg_78 ( reg_78 QN ) ( reg_79 D ) + USE SIGNAL ;
    - n_reg_79 ( reg_79 QN ) ( reg_80 D ) + USE SIGNAL ;
    - n_reg_80 ( reg_80 QN ) ( reg_81 D ) ( spare_a1_ao22_0 A2 ) + USE SIGNAL ;
    - n_reg_81 ( reg_81 QN ) ( reg_82 D ) + USE SIGNAL ;
    - n_reg_82 ( reg_82 QN ) ( reg_83 D ) + USE SIGNAL ;
    - n_reg_83 ( reg_83 QN ) ( reg_84 D ) + USE SIGNAL ;
    - n_reg_84 ( reg_84 QN ) ( reg_85 D ) + USE SIGNAL ;
    - n_reg_85 ( reg_85 QN ) ( reg_86 D ) + USE SIGNAL ;
    - n_reg_86 ( reg_86 QN ) ( reg_87 D ) + USE SIGNAL ;
    - n_reg_87 ( reg_87 QN ) ( reg_88 D ) + USE SIGNAL ;
    - n_reg_88 ( reg_88 QN ) ( reg_89 D ) + USE SIGNAL ;
    - n_reg_89 ( reg_89 QN ) ( reg_90 D ) + USE SIGNAL ;
    - n_reg_90 ( reg_90 QN ) ( reg_91 D ) + USE SIGNAL ;
    - n_reg_91 ( reg_91 QN ) ( reg_92 D ) + USE SIGNAL ;
    - n_reg_92 ( reg_92 QN ) ( reg_93 D ) + USE SIGNAL ;
    - n_reg_93 ( reg_93 QN ) ( reg_94 D ) + USE SIGNAL ;
    - n_reg_94 ( reg_94 QN ) ( reg_95 D ) + USE SIGNAL ;
    - n_reg_95 ( reg_95 QN ) ( reg_96 D ) + USE SIGNAL ;
    - n_reg_96 ( reg_96 QN ) ( reg_97 D ) + USE SIGNAL ;
    - n_reg_97 ( reg_97 QN ) ( reg_98 D ) + USE SIGNAL ;
    - n_reg_98 ( reg_98 QN ) ( reg_99 D ) + USE SIGNAL ;
    - n_reg_99 ( reg_99 QN ) + USE SIGNAL ;
    - n_reg_100 ( u_registers.apb_prdata\[5\]$_DFFE_PP_ QN ) ( reg_101 D ) + USE SIGNAL ;
    - n_reg_101 ( reg_101 QN ) ( reg_102 D ) + USE SIGNAL ;
    - n_reg_102 ( reg_102 QN ) ( reg_103 D ) + USE SIGNAL ;
    - n_reg_103 ( reg_103 QN ) ( reg_104 D ) + USE SIGNAL ;
    - n_reg_104 ( reg_104 QN ) ( reg_105 D ) + USE SIGNAL ;
    - n_reg_105 ( reg_105 QN ) ( reg_106 D ) + USE SIGNAL ;
    - n_reg_106 ( reg_106 QN ) ( reg_107 D ) + USE SIGNAL ;
    - n_reg_107 ( reg_107 QN ) ( reg_108 D ) + USE SIGNAL ;
    - n_reg_108 ( reg_108 QN ) ( reg_109 D ) + USE SIGNAL ;
    - n_reg_109 ( reg_109 QN ) ( reg_110 D ) + USE SIGNAL ;
    - n_reg_110 ( reg_110 QN ) ( reg_111 D ) + USE SIGNAL ;
    - n_reg_111 ( reg_111 QN ) ( reg_112 D ) + USE SIGNAL ;
    - n_reg_112 ( reg_112 QN ) ( reg_113 D ) + USE SIGNAL ;
    - n_reg_113 ( reg_113 QN ) ( reg_114 D ) + USE SIGNAL ;
    - n_reg_114 ( reg_114 QN ) ( reg_115 D ) + USE SIGNAL ;
    - n_reg_115 ( reg_115 QN ) ( reg_116 D ) + USE SIGNAL ;
    - n_reg_116 ( reg_116 QN ) ( reg_117 D ) + USE SIGNAL ;
    - n_reg_117 ( reg_117 QN ) ( reg_118 D ) + USE SIGNAL ;
    - n_reg_118 ( reg_118 QN ) ( reg_119 D ) + USE SIGNAL ;
    - n_reg_119 ( reg_119 QN ) + USE SIGNAL ;
    - n_reg_120 ( u_registers.apb_prdata\[6\]$_DFFE_PP_ QN ) ( reg_121 D ) + USE SIGNAL ;
    - n_reg_121 ( reg_121 QN ) ( reg_122 D ) + USE SIGNAL ;
    - n_reg_122 ( reg_122 QN ) ( reg_123 D ) + USE SIGNAL ;
    - n_reg_123 ( reg_123 QN ) ( reg_124 D ) + USE SIGNAL ;
    - n_reg_124 ( reg_124 QN ) ( reg_125 D ) + USE SIGNAL ;
    - n_reg_125 ( reg_125 QN ) ( reg_126 D ) + USE SIGNAL ;
    - n_reg_126 ( reg_126 QN ) ( reg_127 D ) + USE SIGNAL ;
    - n_reg_127 ( reg_127 QN ) ( reg_128 D ) + USE SIGNAL ;
    - n_reg_128 ( reg_128 QN ) ( reg_129 D ) + USE SIGNAL ;
    - n_reg_129 ( reg_129 QN ) ( reg_130 D ) + USE SIGNAL ;
    - n_reg_130 ( reg_130 QN ) ( reg_131 D ) + USE SIGNAL ;
    - n_reg_131 ( reg_131 QN ) ( reg_132 D ) + USE SIGNAL ;
    - n_reg_132 ( reg_132 QN ) ( reg_133 D ) + USE SIGNAL ;
    - n_reg_133 ( reg_133 QN ) ( reg_134 D ) + USE SIGNAL ;
    - n_reg_134 ( reg_134 QN ) ( reg_135 D ) + USE SIGNAL ;
    - n_reg_135 ( reg_135 QN ) ( reg_136 D ) + USE SIGNAL ;
    - n_reg_136 ( reg_136 QN ) ( reg_137 D ) + USE SIGNAL ;
    - n_reg_137 ( reg_137 QN ) ( reg_138 D ) + USE SIGNAL ;
    - n_reg_138 ( reg_138 QN ) ( reg_139 D ) + USE SIGNAL ;
    - n_reg_139 ( reg_139 QN ) ( reg_140 D ) + USE SIGNAL ;
    - n_reg_140 ( reg_140 QN ) ( reg_141 D ) + USE SIGNAL ;
    - n_reg_141 ( reg_141 QN ) ( reg_142 D ) + USE SIGNAL ;
    - n_reg_142 ( reg_142 QN ) ( reg_143 D ) + USE SIGNAL ;
    - n_reg_143 ( reg_143 QN ) ( reg_144 D ) + USE SIGNAL ;
    - n_reg_144 ( reg_144 QN ) ( reg_145 D ) + USE SIGNAL ;
    - n_reg_145 ( reg_145 QN ) ( reg_146 D ) + USE SIGNAL ;
    - n_reg_146 ( reg_146 QN ) ( reg_147 D ) + USE SIGNAL ;
    - n_reg_147 ( reg_147 QN ) ( reg_148 D ) + USE SIGNAL ;
    - n_reg_148 ( reg_148 QN ) ( reg_149 D ) + USE SIGNAL ;
    - n_reg_149 ( reg_149 QN ) ( reg_150 D ) + USE SIGNAL ;
    - n_reg_150 ( reg_150 QN ) ( reg_151 D ) + USE SIGNAL ;
    - n_reg_151 ( reg_151 QN ) ( reg_152 D ) + USE SIGNAL ;
    - n_reg_152 ( reg_152 QN ) ( reg_153 D ) + USE SIGNAL ;
    - n_reg_153 ( reg_153 QN ) ( reg_154 D ) + USE SIGNAL ;
    - n_reg_154 ( reg_154 QN ) ( reg_155 D ) + USE SIGNAL ;
    - n_reg_155 ( reg_155 QN ) ( reg_156 D ) + USE SIGNAL ;
    - n_reg_156 ( reg_156 QN ) ( reg_157 D ) + USE SIGNAL ;
    - n_reg_157 ( reg_157 QN ) ( reg_158 D ) + USE SIGNAL ;
    - n_reg_158 ( reg_158 QN ) ( reg_159 D ) + USE SIGNAL ;
    - dout ( reg_159 QN ) ( PIN dout ) + USE SIGNAL ;
    - spare_a0_tie_0_low ( spare_a0_tie_0 L ) ( spare_a0_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 6315 4669 ) ( 6420 * )
      NEW M1 ( 6315 4669 ) VIA12
      NEW M1 ( 6420 4669 ) VIA12 ;
    - spare_a0_tie_1_low ( spare_a0_tie_1 L ) ( spare_a0_nand2_0 A ) ( spare_a0_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 6315 5051 ) ( 6497 * )
      NEW M1 ( 6315 5051 ) VIA12
      NEW M1 ( 6420 5051 ) VIA12
      NEW M1 ( 6497 5051 ) VIA12 ;
    - spare_a0_tie_2_low ( spare_a0_tie_2 L ) ( spare_a0_ao22_0 A1 ) ( spare_a0_ao22_0 A2 ) ( spare_a0_ao22_0 B1 ) ( spare_a0_ao22_0 B2 ) + USE SIGNAL
      + ROUTED M2 ( 6315 5209 ) ( 6632 * )
      NEW M1 ( 6315 5209 ) VIA12
      NEW M1 ( 6428 5209 ) VIA12
      NEW M1 ( 6497 5209 ) VIA12
      NEW M1 ( 6561 5209 ) VIA12
      NEW M1 ( 6632 5209 ) VIA12 ;
    - spare_a0_tie_3_low ( spare_a0_tie_3 L ) ( spare_a0_clk_flop_0 D ) + USE SIGNAL
      + ROUTED M2 ( 6315 5591 ) ( 6634 * )
      NEW M1 ( 6315 5591 ) VIA12
      NEW M1 ( 6634 5591 ) VIA12 ;
    - spare_a1_tie_0_low ( spare_a1_tie_0 L ) ( spare_a1_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 20085 4669 ) ( 20190 * )
      NEW M1 ( 20085 4669 ) VIA12
      NEW M1 ( 20190 4669 ) VIA12 ;
    - spare_a1_tie_1_low ( spare_a1_tie_1 L ) + USE SIGNAL ;
    - spare_a1_tie_2_low ( spare_a1_tie_2 L ) ( spare_a1_ao22_0 B1 ) ( spare_a1_ao22_0 B2 ) + USE SIGNAL
      + ROUTED M2 ( 20085 5209 ) ( 20402 * )
      NEW M1 ( 20085 5209 ) VIA12
      NEW M1 ( 20331 5209 ) VIA12
      NEW M1 ( 20402 5209 ) VIA12 ;
    - spare_a1_tie_3_low ( spare_a1_tie_3 L ) + USE SIGNAL
      + ROUTED M2 ( 20085 5591 ) ( 20404 * )
      NEW M1 ( 20085 5591 ) VIA12
      NEW M1 ( 20404 5591 ) VIA12 ;
    - eco2_gate ( spare_a1_nand2_0 Y ) ( spare_a1_ao22_0 A1 ) + USE SIGNAL ;
    - eco2_select ( spare_a1_ao22_0 Y ) ( u_registers.apb_prdata\[5\]$_DFFE_PP_ D ) ( spare_a1_clk_flop_0 D ) + USE SIGNAL ;
    - eco2_late ( spare_a1_clk_flop_0 QN ) ( u_registers.apb_prdata\[6\]$_DFFE_PP_ D ) + USE SIGNAL ;
END NETS
END DESIGN
