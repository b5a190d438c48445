VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1404 1350 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1404 1620 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1404 1890 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1404 2160 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1404 2430 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1404 2700 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1404 2970 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1404 3240 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1404 3510 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1404 3780 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1404 4050 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1404 4320 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1404 4590 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1404 4860 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1404 5130 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1404 5400 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1404 5670 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1404 5940 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1404 6210 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1404 6480 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1404 6750 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1404 7020 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1404 7290 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1404 7560 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1404 7830 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1404 8100 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1404 8370 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1404 8640 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1404 8910 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1404 9180 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1404 9450 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1404 9720 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1404 9990 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1404 10260 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1404 10530 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1404 10800 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1404 11070 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1404 11340 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1404 11610 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1404 11880 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1404 12150 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1404 12420 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1404 12690 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1404 12960 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1404 13230 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1404 13500 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1404 13770 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1404 14040 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1404 14310 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1404 14580 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1404 14850 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1404 15120 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1404 15390 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1404 15660 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1404 15930 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1404 16200 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1404 16470 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1404 16740 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1404 17010 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1404 17280 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1404 17550 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1404 17820 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1404 18090 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1404 18360 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1404 18630 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1404 18900 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1404 19170 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1404 19440 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1404 19710 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1404 19980 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1404 20250 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1404 20520 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1404 20790 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1404 21060 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1404 21330 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1404 21600 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1404 21870 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1404 22140 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1404 22410 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1404 22680 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1404 22950 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1404 23220 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1404 23490 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1404 23760 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1404 24030 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1404 24300 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1404 24570 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1404 24840 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1404 25110 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1404 25380 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1404 25650 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1404 25920 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1404 26190 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1404 26460 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1404 26730 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1404 27000 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1404 27270 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1404 27540 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1404 27810 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1404 28080 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1404 28350 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1404 28620 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1404 28890 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1404 29160 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1404 29430 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1404 29700 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1404 29970 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1404 30240 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1404 30510 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1404 30780 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1404 31050 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1404 31320 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1404 31590 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1404 31860 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1404 32130 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1404 32400 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1404 32670 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1404 32940 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1404 33210 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1404 33480 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1404 33750 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1404 34020 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1404 34290 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1404 34560 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1404 34830 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1404 35100 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1404 35370 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1404 35640 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1404 35910 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1404 36180 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1404 36450 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1404 36720 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1404 36990 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1404 37260 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1404 37530 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1404 37800 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1404 38070 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1404 38340 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1404 38610 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1404 38880 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1404 39150 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1404 39420 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1404 39690 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1404 39960 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1404 40230 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1404 40500 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1404 40770 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1404 41040 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1404 41310 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1404 41580 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1404 41850 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1404 42120 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1404 42390 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1404 42660 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1404 42930 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1404 43200 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1404 43470 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1404 43740 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1404 44010 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1404 44280 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1404 44550 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1404 44820 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1404 45090 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1404 45360 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1404 45630 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1404 45900 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1404 46170 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1404 46440 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1404 46710 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1404 46980 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1404 47250 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1404 47520 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1404 47790 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1404 48060 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1404 48330 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1404 48600 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1404 48870 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1404 49140 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1404 49410 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1404 49680 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1404 49950 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1404 50220 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1404 50490 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1404 50760 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1404 51030 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1404 51300 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1404 51570 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1404 51840 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1404 52110 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1404 52380 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1404 52650 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1404 52920 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 1404 53190 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 1404 53460 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 1404 53730 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 1404 54000 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 1404 54270 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 1404 54540 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 1404 54810 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1404 55080 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 1404 55350 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 1404 55620 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 1404 55890 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 1404 56160 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 1404 56430 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 1404 56700 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 1404 56970 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1404 57240 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 1404 57510 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 1404 57780 FS DO 2170 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 1404 58050 N DO 2170 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 1404 58320 FS DO 2170 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_client_table.u_ram fakeram7_256x32 + FIXED ( 40000 1392 ) N ;
    - u_map.u_ram fakeram7_256x32 + FIXED ( 40000 46000 ) FN ;
    - u_occ_core.u_select.u_cell AO22x2_ASAP7_75t_R + PLACED ( 4968 30240 ) N ;
    - u_occ_tx.u_select.u_cell AO22x2_ASAP7_75t_R + PLACED ( 110016 30240 ) N ;
    - u_core.state_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - u_core.state_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 13024 10530 ) N ;
    - u_core.state_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 16048 10800 ) N ;
    - u_core.state_q\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 19072 11070 ) N ;
    - u_tx.out_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 100008 10260 ) N ;
    - u_tx.out_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 96984 10530 ) N ;
    - u_tx.out_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 93960 10800 ) N ;
END COMPONENTS
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 30000 ) N ;
    - rx_valid[0] + NET rx_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 20000 ) N ;
    - clk_tx + NET clk_tx + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 120000 30000 ) N ;
    - tx_blk[0] + NET tx_blk[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 120000 20000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 22000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 98000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 60000 )
      NEW M2 1600 + SHAPE STRIPE ( 0 5000 ) ( 120000 5000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 120000 5000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 60000 )
      NEW M2 1600 + SHAPE STRIPE ( 0 5000 ) ( 120000 5000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 120000 5000 ) ;
END SPECIALNETS
NETS 16 ;
    - clk_core ( PIN clk_core ) ( u_occ_core.u_select.u_cell A1 ) + USE SIGNAL ;
    - clk_tx ( PIN clk_tx ) ( u_occ_tx.u_select.u_cell A1 ) + USE SIGNAL ;
    - clk_core_g ( u_occ_core.u_select.u_cell Y ) ( u_core.state_q\[0\] CLK ) ( u_core.state_q\[1\] CLK ) ( u_core.state_q\[2\] CLK ) ( u_core.state_q\[3\] CLK ) + USE SIGNAL ;
    - clk_tx_g ( u_occ_tx.u_select.u_cell Y ) ( u_tx.out_q\[0\] CLK ) ( u_tx.out_q\[1\] CLK ) ( u_tx.out_q\[2\] CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.state_q\[0\] SE ) ( u_core.state_q\[1\] SE ) ( u_core.state_q\[2\] SE ) ( u_core.state_q\[3\] SE ) ( u_tx.out_q\[0\] SE ) ( u_tx.out_q\[1\] SE ) ( u_tx.out_q\[2\] SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.state_q\[0\] SI ) + USE SIGNAL ;
    - u_core.state_q\[0\]_qn ( u_core.state_q\[0\] QN ) ( u_core.state_q\[1\] SI ) + USE SIGNAL ;
    - u_core.state_q\[1\]_qn ( u_core.state_q\[1\] QN ) ( u_core.state_q\[2\] SI ) + USE SIGNAL ;
    - u_core.state_q\[2\]_qn ( u_core.state_q\[2\] QN ) ( u_core.state_q\[3\] SI ) + USE SIGNAL ;
    - u_core.state_q\[3\]_qn ( u_core.state_q\[3\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_tx.out_q\[0\] SI ) + USE SIGNAL ;
    - u_tx.out_q\[0\]_qn ( u_tx.out_q\[0\] QN ) ( u_tx.out_q\[1\] SI ) + USE SIGNAL ;
    - u_tx.out_q\[1\]_qn ( u_tx.out_q\[1\] QN ) ( u_tx.out_q\[2\] SI ) + USE SIGNAL ;
    - u_tx.out_q\[2\]_qn ( u_tx.out_q\[2\] QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - rx_valid[0] ( PIN rx_valid[0] ) ( u_core.state_q\[0\] D ) + USE SIGNAL ;
    - tx_blk[0] ( PIN tx_blk[0] ) ( u_tx.out_q\[0\] D ) + USE SIGNAL ;
END NETS
END DESIGN
