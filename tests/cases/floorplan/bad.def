# Floorplan check case that must fail: macros turned and crowded, pins off their edges, no grid, no chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 64800 51840 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40770 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 44280 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 44550 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 44820 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 45630 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 45900 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 46170 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2160 46440 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2160 46710 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2160 46980 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 47250 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47520 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2160 47790 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 2160 48060 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 2160 48330 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 2160 48600 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 2160 48870 FS DO 1120 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 2160 49140 N DO 1120 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 2160 49410 FS DO 1120 BY 1 STEP 54 0 ;
TRACKS X 116 DO 809 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 647 STEP 80 LAYER Pad ;
TRACKS X 116 DO 809 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 647 STEP 80 LAYER M9 ;
TRACKS X 116 DO 809 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 647 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1013 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 810 STEP 64 LAYER M7 ;
TRACKS X 60 DO 1349 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 810 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1350 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1080 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1799 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 1080 STEP 48 LAYER M4 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 1440 STEP 36 LAYER M3 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 192 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 192 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 192 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 192 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 192 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 192 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 191 STEP 270 LAYER M2 ;
TRACKS X 9 DO 1800 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 1440 STEP 36 LAYER M1 ;
COMPONENTS 4 ;
    - tie_scan TIELOx1_ASAP7_75t_R + PLACED ( 100000 60000 ) N ;
    - u_hbuf.u_ram0.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - u_hbuf.u_ram1.u_macro fakeram_256x64 + FIXED ( 28880 2160 ) S ;
    - u_warp.pix_q DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 51840 ) N ;
    - pix_tdata[0] + NET pix_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 0 6000 ) N ;
END PINS
NETS 132 ;
    - core_clk ( PIN core_clk ) ( u_warp.pix_q CLK ) ( u_hbuf.u_ram1.u_macro clk ) ( u_hbuf.u_ram0.u_macro clk ) + USE SIGNAL ;
    - pix_tdata[0] ( PIN pix_tdata[0] ) ( u_warp.pix_q QN ) + USE SIGNAL ;
    - rd0[0] ( u_warp.pix_q D ) ( u_hbuf.u_ram0.u_macro rd_out[0] ) + USE SIGNAL ;
    - rd0[10] ( u_hbuf.u_ram0.u_macro rd_out[10] ) + USE SIGNAL ;
    - rd0[11] ( u_hbuf.u_ram0.u_macro rd_out[11] ) + USE SIGNAL ;
    - rd0[12] ( u_hbuf.u_ram0.u_macro rd_out[12] ) + USE SIGNAL ;
    - rd0[13] ( u_hbuf.u_ram0.u_macro rd_out[13] ) + USE SIGNAL ;
    - rd0[14] ( u_hbuf.u_ram0.u_macro rd_out[14] ) + USE SIGNAL ;
    - rd0[15] ( u_hbuf.u_ram0.u_macro rd_out[15] ) + USE SIGNAL ;
    - rd0[16] ( u_hbuf.u_ram0.u_macro rd_out[16] ) + USE SIGNAL ;
    - rd0[17] ( u_hbuf.u_ram0.u_macro rd_out[17] ) + USE SIGNAL ;
    - rd0[18] ( u_hbuf.u_ram0.u_macro rd_out[18] ) + USE SIGNAL ;
    - rd0[19] ( u_hbuf.u_ram0.u_macro rd_out[19] ) + USE SIGNAL ;
    - rd0[1] ( u_hbuf.u_ram0.u_macro rd_out[1] ) + USE SIGNAL ;
    - rd0[20] ( u_hbuf.u_ram0.u_macro rd_out[20] ) + USE SIGNAL ;
    - rd0[21] ( u_hbuf.u_ram0.u_macro rd_out[21] ) + USE SIGNAL ;
    - rd0[22] ( u_hbuf.u_ram0.u_macro rd_out[22] ) + USE SIGNAL ;
    - rd0[23] ( u_hbuf.u_ram0.u_macro rd_out[23] ) + USE SIGNAL ;
    - rd0[24] ( u_hbuf.u_ram0.u_macro rd_out[24] ) + USE SIGNAL ;
    - rd0[25] ( u_hbuf.u_ram0.u_macro rd_out[25] ) + USE SIGNAL ;
    - rd0[26] ( u_hbuf.u_ram0.u_macro rd_out[26] ) + USE SIGNAL ;
    - rd0[27] ( u_hbuf.u_ram0.u_macro rd_out[27] ) + USE SIGNAL ;
    - rd0[28] ( u_hbuf.u_ram0.u_macro rd_out[28] ) + USE SIGNAL ;
    - rd0[29] ( u_hbuf.u_ram0.u_macro rd_out[29] ) + USE SIGNAL ;
    - rd0[2] ( u_hbuf.u_ram0.u_macro rd_out[2] ) + USE SIGNAL ;
    - rd0[30] ( u_hbuf.u_ram0.u_macro rd_out[30] ) + USE SIGNAL ;
    - rd0[31] ( u_hbuf.u_ram0.u_macro rd_out[31] ) + USE SIGNAL ;
    - rd0[32] ( u_hbuf.u_ram0.u_macro rd_out[32] ) + USE SIGNAL ;
    - rd0[33] ( u_hbuf.u_ram0.u_macro rd_out[33] ) + USE SIGNAL ;
    - rd0[34] ( u_hbuf.u_ram0.u_macro rd_out[34] ) + USE SIGNAL ;
    - rd0[35] ( u_hbuf.u_ram0.u_macro rd_out[35] ) + USE SIGNAL ;
    - rd0[36] ( u_hbuf.u_ram0.u_macro rd_out[36] ) + USE SIGNAL ;
    - rd0[37] ( u_hbuf.u_ram0.u_macro rd_out[37] ) + USE SIGNAL ;
    - rd0[38] ( u_hbuf.u_ram0.u_macro rd_out[38] ) + USE SIGNAL ;
    - rd0[39] ( u_hbuf.u_ram0.u_macro rd_out[39] ) + USE SIGNAL ;
    - rd0[3] ( u_hbuf.u_ram0.u_macro rd_out[3] ) + USE SIGNAL ;
    - rd0[40] ( u_hbuf.u_ram0.u_macro rd_out[40] ) + USE SIGNAL ;
    - rd0[41] ( u_hbuf.u_ram0.u_macro rd_out[41] ) + USE SIGNAL ;
    - rd0[42] ( u_hbuf.u_ram0.u_macro rd_out[42] ) + USE SIGNAL ;
    - rd0[43] ( u_hbuf.u_ram0.u_macro rd_out[43] ) + USE SIGNAL ;
    - rd0[44] ( u_hbuf.u_ram0.u_macro rd_out[44] ) + USE SIGNAL ;
    - rd0[45] ( u_hbuf.u_ram0.u_macro rd_out[45] ) + USE SIGNAL ;
    - rd0[46] ( u_hbuf.u_ram0.u_macro rd_out[46] ) + USE SIGNAL ;
    - rd0[47] ( u_hbuf.u_ram0.u_macro rd_out[47] ) + USE SIGNAL ;
    - rd0[48] ( u_hbuf.u_ram0.u_macro rd_out[48] ) + USE SIGNAL ;
    - rd0[49] ( u_hbuf.u_ram0.u_macro rd_out[49] ) + USE SIGNAL ;
    - rd0[4] ( u_hbuf.u_ram0.u_macro rd_out[4] ) + USE SIGNAL ;
    - rd0[50] ( u_hbuf.u_ram0.u_macro rd_out[50] ) + USE SIGNAL ;
    - rd0[51] ( u_hbuf.u_ram0.u_macro rd_out[51] ) + USE SIGNAL ;
    - rd0[52] ( u_hbuf.u_ram0.u_macro rd_out[52] ) + USE SIGNAL ;
    - rd0[53] ( u_hbuf.u_ram0.u_macro rd_out[53] ) + USE SIGNAL ;
    - rd0[54] ( u_hbuf.u_ram0.u_macro rd_out[54] ) + USE SIGNAL ;
    - rd0[55] ( u_hbuf.u_ram0.u_macro rd_out[55] ) + USE SIGNAL ;
    - rd0[56] ( u_hbuf.u_ram0.u_macro rd_out[56] ) + USE SIGNAL ;
    - rd0[57] ( u_hbuf.u_ram0.u_macro rd_out[57] ) + USE SIGNAL ;
    - rd0[58] ( u_hbuf.u_ram0.u_macro rd_out[58] ) + USE SIGNAL ;
    - rd0[59] ( u_hbuf.u_ram0.u_macro rd_out[59] ) + USE SIGNAL ;
    - rd0[5] ( u_hbuf.u_ram0.u_macro rd_out[5] ) + USE SIGNAL ;
    - rd0[60] ( u_hbuf.u_ram0.u_macro rd_out[60] ) + USE SIGNAL ;
    - rd0[61] ( u_hbuf.u_ram0.u_macro rd_out[61] ) + USE SIGNAL ;
    - rd0[62] ( u_hbuf.u_ram0.u_macro rd_out[62] ) + USE SIGNAL ;
    - rd0[63] ( u_hbuf.u_ram0.u_macro rd_out[63] ) + USE SIGNAL ;
    - rd0[6] ( u_hbuf.u_ram0.u_macro rd_out[6] ) + USE SIGNAL ;
    - rd0[7] ( u_hbuf.u_ram0.u_macro rd_out[7] ) + USE SIGNAL ;
    - rd0[8] ( u_hbuf.u_ram0.u_macro rd_out[8] ) + USE SIGNAL ;
    - rd0[9] ( u_hbuf.u_ram0.u_macro rd_out[9] ) + USE SIGNAL ;
    - rd1[0] ( u_hbuf.u_ram1.u_macro rd_out[0] ) + USE SIGNAL ;
    - rd1[10] ( u_hbuf.u_ram1.u_macro rd_out[10] ) + USE SIGNAL ;
    - rd1[11] ( u_hbuf.u_ram1.u_macro rd_out[11] ) + USE SIGNAL ;
    - rd1[12] ( u_hbuf.u_ram1.u_macro rd_out[12] ) + USE SIGNAL ;
    - rd1[13] ( u_hbuf.u_ram1.u_macro rd_out[13] ) + USE SIGNAL ;
    - rd1[14] ( u_hbuf.u_ram1.u_macro rd_out[14] ) + USE SIGNAL ;
    - rd1[15] ( u_hbuf.u_ram1.u_macro rd_out[15] ) + USE SIGNAL ;
    - rd1[16] ( u_hbuf.u_ram1.u_macro rd_out[16] ) + USE SIGNAL ;
    - rd1[17] ( u_hbuf.u_ram1.u_macro rd_out[17] ) + USE SIGNAL ;
    - rd1[18] ( u_hbuf.u_ram1.u_macro rd_out[18] ) + USE SIGNAL ;
    - rd1[19] ( u_hbuf.u_ram1.u_macro rd_out[19] ) + USE SIGNAL ;
    - rd1[1] ( u_hbuf.u_ram1.u_macro rd_out[1] ) + USE SIGNAL ;
    - rd1[20] ( u_hbuf.u_ram1.u_macro rd_out[20] ) + USE SIGNAL ;
    - rd1[21] ( u_hbuf.u_ram1.u_macro rd_out[21] ) + USE SIGNAL ;
    - rd1[22] ( u_hbuf.u_ram1.u_macro rd_out[22] ) + USE SIGNAL ;
    - rd1[23] ( u_hbuf.u_ram1.u_macro rd_out[23] ) + USE SIGNAL ;
    - rd1[24] ( u_hbuf.u_ram1.u_macro rd_out[24] ) + USE SIGNAL ;
    - rd1[25] ( u_hbuf.u_ram1.u_macro rd_out[25] ) + USE SIGNAL ;
    - rd1[26] ( u_hbuf.u_ram1.u_macro rd_out[26] ) + USE SIGNAL ;
    - rd1[27] ( u_hbuf.u_ram1.u_macro rd_out[27] ) + USE SIGNAL ;
    - rd1[28] ( u_hbuf.u_ram1.u_macro rd_out[28] ) + USE SIGNAL ;
    - rd1[29] ( u_hbuf.u_ram1.u_macro rd_out[29] ) + USE SIGNAL ;
    - rd1[2] ( u_hbuf.u_ram1.u_macro rd_out[2] ) + USE SIGNAL ;
    - rd1[30] ( u_hbuf.u_ram1.u_macro rd_out[30] ) + USE SIGNAL ;
    - rd1[31] ( u_hbuf.u_ram1.u_macro rd_out[31] ) + USE SIGNAL ;
    - rd1[32] ( u_hbuf.u_ram1.u_macro rd_out[32] ) + USE SIGNAL ;
    - rd1[33] ( u_hbuf.u_ram1.u_macro rd_out[33] ) + USE SIGNAL ;
    - rd1[34] ( u_hbuf.u_ram1.u_macro rd_out[34] ) + USE SIGNAL ;
    - rd1[35] ( u_hbuf.u_ram1.u_macro rd_out[35] ) + USE SIGNAL ;
    - rd1[36] ( u_hbuf.u_ram1.u_macro rd_out[36] ) + USE SIGNAL ;
    - rd1[37] ( u_hbuf.u_ram1.u_macro rd_out[37] ) + USE SIGNAL ;
    - rd1[38] ( u_hbuf.u_ram1.u_macro rd_out[38] ) + USE SIGNAL ;
    - rd1[39] ( u_hbuf.u_ram1.u_macro rd_out[39] ) + USE SIGNAL ;
    - rd1[3] ( u_hbuf.u_ram1.u_macro rd_out[3] ) + USE SIGNAL ;
    - rd1[40] ( u_hbuf.u_ram1.u_macro rd_out[40] ) + USE SIGNAL ;
    - rd1[41] ( u_hbuf.u_ram1.u_macro rd_out[41] ) + USE SIGNAL ;
    - rd1[42] ( u_hbuf.u_ram1.u_macro rd_out[42] ) + USE SIGNAL ;
    - rd1[43] ( u_hbuf.u_ram1.u_macro rd_out[43] ) + USE SIGNAL ;
    - rd1[44] ( u_hbuf.u_ram1.u_macro rd_out[44] ) + USE SIGNAL ;
    - rd1[45] ( u_hbuf.u_ram1.u_macro rd_out[45] ) + USE SIGNAL ;
    - rd1[46] ( u_hbuf.u_ram1.u_macro rd_out[46] ) + USE SIGNAL ;
    - rd1[47] ( u_hbuf.u_ram1.u_macro rd_out[47] ) + USE SIGNAL ;
    - rd1[48] ( u_hbuf.u_ram1.u_macro rd_out[48] ) + USE SIGNAL ;
    - rd1[49] ( u_hbuf.u_ram1.u_macro rd_out[49] ) + USE SIGNAL ;
    - rd1[4] ( u_hbuf.u_ram1.u_macro rd_out[4] ) + USE SIGNAL ;
    - rd1[50] ( u_hbuf.u_ram1.u_macro rd_out[50] ) + USE SIGNAL ;
    - rd1[51] ( u_hbuf.u_ram1.u_macro rd_out[51] ) + USE SIGNAL ;
    - rd1[52] ( u_hbuf.u_ram1.u_macro rd_out[52] ) + USE SIGNAL ;
    - rd1[53] ( u_hbuf.u_ram1.u_macro rd_out[53] ) + USE SIGNAL ;
    - rd1[54] ( u_hbuf.u_ram1.u_macro rd_out[54] ) + USE SIGNAL ;
    - rd1[55] ( u_hbuf.u_ram1.u_macro rd_out[55] ) + USE SIGNAL ;
    - rd1[56] ( u_hbuf.u_ram1.u_macro rd_out[56] ) + USE SIGNAL ;
    - rd1[57] ( u_hbuf.u_ram1.u_macro rd_out[57] ) + USE SIGNAL ;
    - rd1[58] ( u_hbuf.u_ram1.u_macro rd_out[58] ) + USE SIGNAL ;
    - rd1[59] ( u_hbuf.u_ram1.u_macro rd_out[59] ) + USE SIGNAL ;
    - rd1[5] ( u_hbuf.u_ram1.u_macro rd_out[5] ) + USE SIGNAL ;
    - rd1[60] ( u_hbuf.u_ram1.u_macro rd_out[60] ) + USE SIGNAL ;
    - rd1[61] ( u_hbuf.u_ram1.u_macro rd_out[61] ) + USE SIGNAL ;
    - rd1[62] ( u_hbuf.u_ram1.u_macro rd_out[62] ) + USE SIGNAL ;
    - rd1[63] ( u_hbuf.u_ram1.u_macro rd_out[63] ) + USE SIGNAL ;
    - rd1[6] ( u_hbuf.u_ram1.u_macro rd_out[6] ) + USE SIGNAL ;
    - rd1[7] ( u_hbuf.u_ram1.u_macro rd_out[7] ) + USE SIGNAL ;
    - rd1[8] ( u_hbuf.u_ram1.u_macro rd_out[8] ) + USE SIGNAL ;
    - rd1[9] ( u_hbuf.u_ram1.u_macro rd_out[9] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( tie_scan L ) + USE SIGNAL ;
END NETS
END DESIGN
