# expect: FAIL 501 instances added or moved, budget 500
# One cell moved and 500 added, one more than the budget; the fill cell is gone and not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195156 389070 ) ;
COMPONENTS 502 ;
    - u_kept INVx2_ASAP7_75t_R + PLACED ( 100000 300000 ) N ;
    - u_moved NAND2xp5_ASAP7_75t_R + PLACED ( 120000 300000 ) FS ;
    - spare_0 INVx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - spare_1 INVx1_ASAP7_75t_R + PLACED ( 20540 1080 ) N ;
    - spare_2 INVx1_ASAP7_75t_R + PLACED ( 21080 1080 ) N ;
    - spare_3 INVx1_ASAP7_75t_R + PLACED ( 21620 1080 ) N ;
    - spare_4 INVx1_ASAP7_75t_R + PLACED ( 22160 1080 ) N ;
    - spare_5 INVx1_ASAP7_75t_R + PLACED ( 22700 1080 ) N ;
    - spare_6 INVx1_ASAP7_75t_R + PLACED ( 23240 1080 ) N ;
    - spare_7 INVx1_ASAP7_75t_R + PLACED ( 23780 1080 ) N ;
    - spare_8 INVx1_ASAP7_75t_R + PLACED ( 24320 1080 ) N ;
    - spare_9 INVx1_ASAP7_75t_R + PLACED ( 24860 1080 ) N ;
    - spare_10 INVx1_ASAP7_75t_R + PLACED ( 25400 1080 ) N ;
    - spare_11 INVx1_ASAP7_75t_R + PLACED ( 25940 1080 ) N ;
    - spare_12 INVx1_ASAP7_75t_R + PLACED ( 26480 1080 ) N ;
    - spare_13 INVx1_ASAP7_75t_R + PLACED ( 27020 1080 ) N ;
    - spare_14 INVx1_ASAP7_75t_R + PLACED ( 27560 1080 ) N ;
    - spare_15 INVx1_ASAP7_75t_R + PLACED ( 28100 1080 ) N ;
    - spare_16 INVx1_ASAP7_75t_R + PLACED ( 28640 1080 ) N ;
    - spare_17 INVx1_ASAP7_75t_R + PLACED ( 29180 1080 ) N ;
    - spare_18 INVx1_ASAP7_75t_R + PLACED ( 29720 1080 ) N ;
    - spare_19 INVx1_ASAP7_75t_R + PLACED ( 30260 1080 ) N ;
    - spare_20 INVx1_ASAP7_75t_R + PLACED ( 30800 1080 ) N ;
    - spare_21 INVx1_ASAP7_75t_R + PLACED ( 31340 1080 ) N ;
    - spare_22 INVx1_ASAP7_75t_R + PLACED ( 31880 1080 ) N ;
    - spare_23 INVx1_ASAP7_75t_R + PLACED ( 32420 1080 ) N ;
    - spare_24 INVx1_ASAP7_75t_R + PLACED ( 32960 1080 ) N ;
    - spare_25 INVx1_ASAP7_75t_R + PLACED ( 33500 1080 ) N ;
    - spare_26 INVx1_ASAP7_75t_R + PLACED ( 34040 1080 ) N ;
    - spare_27 INVx1_ASAP7_75t_R + PLACED ( 34580 1080 ) N ;
    - spare_28 INVx1_ASAP7_75t_R + PLACED ( 35120 1080 ) N ;
    - spare_29 INVx1_ASAP7_75t_R + PLACED ( 35660 1080 ) N ;
    - spare_30 INVx1_ASAP7_75t_R + PLACED ( 36200 1080 ) N ;
    - spare_31 INVx1_ASAP7_75t_R + PLACED ( 36740 1080 ) N ;
    - spare_32 INVx1_ASAP7_75t_R + PLACED ( 37280 1080 ) N ;
    - spare_33 INVx1_ASAP7_75t_R + PLACED ( 37820 1080 ) N ;
    - spare_34 INVx1_ASAP7_75t_R + PLACED ( 38360 1080 ) N ;
    - spare_35 INVx1_ASAP7_75t_R + PLACED ( 38900 1080 ) N ;
    - spare_36 INVx1_ASAP7_75t_R + PLACED ( 39440 1080 ) N ;
    - spare_37 INVx1_ASAP7_75t_R + PLACED ( 39980 1080 ) N ;
    - spare_38 INVx1_ASAP7_75t_R + PLACED ( 40520 1080 ) N ;
    - spare_39 INVx1_ASAP7_75t_R + PLACED ( 41060 1080 ) N ;
    - spare_40 INVx1_ASAP7_75t_R + PLACED ( 41600 1080 ) N ;
    - spare_41 INVx1_ASAP7_75t_R + PLACED ( 42140 1080 ) N ;
    - spare_42 INVx1_ASAP7_75t_R + PLACED ( 42680 1080 ) N ;
    - spare_43 INVx1_ASAP7_75t_R + PLACED ( 43220 1080 ) N ;
    - spare_44 INVx1_ASAP7_75t_R + PLACED ( 43760 1080 ) N ;
    - spare_45 INVx1_ASAP7_75t_R + PLACED ( 44300 1080 ) N ;
    - spare_46 INVx1_ASAP7_75t_R + PLACED ( 44840 1080 ) N ;
    - spare_47 INVx1_ASAP7_75t_R + PLACED ( 45380 1080 ) N ;
    - spare_48 INVx1_ASAP7_75t_R + PLACED ( 45920 1080 ) N ;
    - spare_49 INVx1_ASAP7_75t_R + PLACED ( 46460 1080 ) N ;
    - spare_50 INVx1_ASAP7_75t_R + PLACED ( 47000 1080 ) N ;
    - spare_51 INVx1_ASAP7_75t_R + PLACED ( 47540 1080 ) N ;
    - spare_52 INVx1_ASAP7_75t_R + PLACED ( 48080 1080 ) N ;
    - spare_53 INVx1_ASAP7_75t_R + PLACED ( 48620 1080 ) N ;
    - spare_54 INVx1_ASAP7_75t_R + PLACED ( 49160 1080 ) N ;
    - spare_55 INVx1_ASAP7_75t_R + PLACED ( 49700 1080 ) N ;
    - spare_56 INVx1_ASAP7_75t_R + PLACED ( 50240 1080 ) N ;
    - spare_57 INVx1_ASAP7_75t_R + PLACED ( 50780 1080 ) N ;
    - spare_58 INVx1_ASAP7_75t_R + PLACED ( 51320 1080 ) N ;
    - spare_59 INVx1_ASAP7_75t_R + PLACED ( 51860 1080 ) N ;
    - spare_60 INVx1_ASAP7_75t_R + PLACED ( 52400 1080 ) N ;
    - spare_61 INVx1_ASAP7_75t_R + PLACED ( 52940 1080 ) N ;
    - spare_62 INVx1_ASAP7_75t_R + PLACED ( 53480 1080 ) N ;
    - spare_63 INVx1_ASAP7_75t_R + PLACED ( 54020 1080 ) N ;
    - spare_64 INVx1_ASAP7_75t_R + PLACED ( 54560 1080 ) N ;
    - spare_65 INVx1_ASAP7_75t_R + PLACED ( 55100 1080 ) N ;
    - spare_66 INVx1_ASAP7_75t_R + PLACED ( 55640 1080 ) N ;
    - spare_67 INVx1_ASAP7_75t_R + PLACED ( 56180 1080 ) N ;
    - spare_68 INVx1_ASAP7_75t_R + PLACED ( 56720 1080 ) N ;
    - spare_69 INVx1_ASAP7_75t_R + PLACED ( 57260 1080 ) N ;
    - spare_70 INVx1_ASAP7_75t_R + PLACED ( 57800 1080 ) N ;
    - spare_71 INVx1_ASAP7_75t_R + PLACED ( 58340 1080 ) N ;
    - spare_72 INVx1_ASAP7_75t_R + PLACED ( 58880 1080 ) N ;
    - spare_73 INVx1_ASAP7_75t_R + PLACED ( 59420 1080 ) N ;
    - spare_74 INVx1_ASAP7_75t_R + PLACED ( 59960 1080 ) N ;
    - spare_75 INVx1_ASAP7_75t_R + PLACED ( 60500 1080 ) N ;
    - spare_76 INVx1_ASAP7_75t_R + PLACED ( 61040 1080 ) N ;
    - spare_77 INVx1_ASAP7_75t_R + PLACED ( 61580 1080 ) N ;
    - spare_78 INVx1_ASAP7_75t_R + PLACED ( 62120 1080 ) N ;
    - spare_79 INVx1_ASAP7_75t_R + PLACED ( 62660 1080 ) N ;
    - spare_80 INVx1_ASAP7_75t_R + PLACED ( 63200 1080 ) N ;
    - spare_81 INVx1_ASAP7_75t_R + PLACED ( 63740 1080 ) N ;
    - spare_82 INVx1_ASAP7_75t_R + PLACED ( 64280 1080 ) N ;
    - spare_83 INVx1_ASAP7_75t_R + PLACED ( 64820 1080 ) N ;
    - spare_84 INVx1_ASAP7_75t_R + PLACED ( 65360 1080 ) N ;
    - spare_85 INVx1_ASAP7_75t_R + PLACED ( 65900 1080 ) N ;
    - spare_86 INVx1_ASAP7_75t_R + PLACED ( 66440 1080 ) N ;
    - spare_87 INVx1_ASAP7_75t_R + PLACED ( 66980 1080 ) N ;
    - spare_88 INVx1_ASAP7_75t_R + PLACED ( 67520 1080 ) N ;
    - spare_89 INVx1_ASAP7_75t_R + PLACED ( 68060 1080 ) N ;
    - spare_90 INVx1_ASAP7_75t_R + PLACED ( 68600 1080 ) N ;
    - spare_91 INVx1_ASAP7_75t_R + PLACED ( 69140 1080 ) N ;
    - spare_92 INVx1_ASAP7_75t_R + PLACED ( 69680 1080 ) N ;
    - spare_93 INVx1_ASAP7_75t_R + PLACED ( 70220 1080 ) N ;
    - spare_94 INVx1_ASAP7_75t_R + PLACED ( 70760 1080 ) N ;
    - spare_95 INVx1_ASAP7_75t_R + PLACED ( 71300 1080 ) N ;
    - spare_96 INVx1_ASAP7_75t_R + PLACED ( 71840 1080 ) N ;
    - spare_97 INVx1_ASAP7_75t_R + PLACED ( 72380 1080 ) N ;
    - spare_98 INVx1_ASAP7_75t_R + PLACED ( 72920 1080 ) N ;
    - spare_99 INVx1_ASAP7_75t_R + PLACED ( 73460 1080 ) N ;
    - spare_100 INVx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - spare_101 INVx1_ASAP7_75t_R + PLACED ( 20540 2160 ) N ;
    - spare_102 INVx1_ASAP7_75t_R + PLACED ( 21080 2160 ) N ;
    - spare_103 INVx1_ASAP7_75t_R + PLACED ( 21620 2160 ) N ;
    - spare_104 INVx1_ASAP7_75t_R + PLACED ( 22160 2160 ) N ;
    - spare_105 INVx1_ASAP7_75t_R + PLACED ( 22700 2160 ) N ;
    - spare_106 INVx1_ASAP7_75t_R + PLACED ( 23240 2160 ) N ;
    - spare_107 INVx1_ASAP7_75t_R + PLACED ( 23780 2160 ) N ;
    - spare_108 INVx1_ASAP7_75t_R + PLACED ( 24320 2160 ) N ;
    - spare_109 INVx1_ASAP7_75t_R + PLACED ( 24860 2160 ) N ;
    - spare_110 INVx1_ASAP7_75t_R + PLACED ( 25400 2160 ) N ;
    - spare_111 INVx1_ASAP7_75t_R + PLACED ( 25940 2160 ) N ;
    - spare_112 INVx1_ASAP7_75t_R + PLACED ( 26480 2160 ) N ;
    - spare_113 INVx1_ASAP7_75t_R + PLACED ( 27020 2160 ) N ;
    - spare_114 INVx1_ASAP7_75t_R + PLACED ( 27560 2160 ) N ;
    - spare_115 INVx1_ASAP7_75t_R + PLACED ( 28100 2160 ) N ;
    - spare_116 INVx1_ASAP7_75t_R + PLACED ( 28640 2160 ) N ;
    - spare_117 INVx1_ASAP7_75t_R + PLACED ( 29180 2160 ) N ;
    - spare_118 INVx1_ASAP7_75t_R + PLACED ( 29720 2160 ) N ;
    - spare_119 INVx1_ASAP7_75t_R + PLACED ( 30260 2160 ) N ;
    - spare_120 INVx1_ASAP7_75t_R + PLACED ( 30800 2160 ) N ;
    - spare_121 INVx1_ASAP7_75t_R + PLACED ( 31340 2160 ) N ;
    - spare_122 INVx1_ASAP7_75t_R + PLACED ( 31880 2160 ) N ;
    - spare_123 INVx1_ASAP7_75t_R + PLACED ( 32420 2160 ) N ;
    - spare_124 INVx1_ASAP7_75t_R + PLACED ( 32960 2160 ) N ;
    - spare_125 INVx1_ASAP7_75t_R + PLACED ( 33500 2160 ) N ;
    - spare_126 INVx1_ASAP7_75t_R + PLACED ( 34040 2160 ) N ;
    - spare_127 INVx1_ASAP7_75t_R + PLACED ( 34580 2160 ) N ;
    - spare_128 INVx1_ASAP7_75t_R + PLACED ( 35120 2160 ) N ;
    - spare_129 INVx1_ASAP7_75t_R + PLACED ( 35660 2160 ) N ;
    - spare_130 INVx1_ASAP7_75t_R + PLACED ( 36200 2160 ) N ;
    - spare_131 INVx1_ASAP7_75t_R + PLACED ( 36740 2160 ) N ;
    - spare_132 INVx1_ASAP7_75t_R + PLACED ( 37280 2160 ) N ;
    - spare_133 INVx1_ASAP7_75t_R + PLACED ( 37820 2160 ) N ;
    - spare_134 INVx1_ASAP7_75t_R + PLACED ( 38360 2160 ) N ;
    - spare_135 INVx1_ASAP7_75t_R + PLACED ( 38900 2160 ) N ;
    - spare_136 INVx1_ASAP7_75t_R + PLACED ( 39440 2160 ) N ;
    - spare_137 INVx1_ASAP7_75t_R + PLACED ( 39980 2160 ) N ;
    - spare_138 INVx1_ASAP7_75t_R + PLACED ( 40520 2160 ) N ;
    - spare_139 INVx1_ASAP7_75t_R + PLACED ( 41060 2160 ) N ;
    - spare_140 INVx1_ASAP7_75t_R + PLACED ( 41600 2160 ) N ;
    - spare_141 INVx1_ASAP7_75t_R + PLACED ( 42140 2160 ) N ;
    - spare_142 INVx1_ASAP7_75t_R + PLACED ( 42680 2160 ) N ;
    - spare_143 INVx1_ASAP7_75t_R + PLACED ( 43220 2160 ) N ;
    - spare_144 INVx1_ASAP7_75t_R + PLACED ( 43760 2160 ) N ;
    - spare_145 INVx1_ASAP7_75t_R + PLACED ( 44300 2160 ) N ;
    - spare_146 INVx1_ASAP7_75t_R + PLACED ( 44840 2160 ) N ;
    - spare_147 INVx1_ASAP7_75t_R + PLACED ( 45380 2160 ) N ;
    - spare_148 INVx1_ASAP7_75t_R + PLACED ( 45920 2160 ) N ;
    - spare_149 INVx1_ASAP7_75t_R + PLACED ( 46460 2160 ) N ;
    - spare_150 INVx1_ASAP7_75t_R + PLACED ( 47000 2160 ) N ;
    - spare_151 INVx1_ASAP7_75t_R + PLACED ( 47540 2160 ) N ;
    - spare_152 INVx1_ASAP7_75t_R + PLACED ( 48080 2160 ) N ;
    - spare_153 INVx1_ASAP7_75t_R + PLACED ( 48620 2160 ) N ;
    - spare_154 INVx1_ASAP7_75t_R + PLACED ( 49160 2160 ) N ;
    - spare_155 INVx1_ASAP7_75t_R + PLACED ( 49700 2160 ) N ;
    - spare_156 INVx1_ASAP7_75t_R + PLACED ( 50240 2160 ) N ;
    - spare_157 INVx1_ASAP7_75t_R + PLACED ( 50780 2160 ) N ;
    - spare_158 INVx1_ASAP7_75t_R + PLACED ( 51320 2160 ) N ;
    - spare_159 INVx1_ASAP7_75t_R + PLACED ( 51860 2160 ) N ;
    - spare_160 INVx1_ASAP7_75t_R + PLACED ( 52400 2160 ) N ;
    - spare_161 INVx1_ASAP7_75t_R + PLACED ( 52940 2160 ) N ;
    - spare_162 INVx1_ASAP7_75t_R + PLACED ( 53480 2160 ) N ;
    - spare_163 INVx1_ASAP7_75t_R + PLACED ( 54020 2160 ) N ;
    - spare_164 INVx1_ASAP7_75t_R + PLACED ( 54560 2160 ) N ;
    - spare_165 INVx1_ASAP7_75t_R + PLACED ( 55100 2160 ) N ;
    - spare_166 INVx1_ASAP7_75t_R + PLACED ( 55640 2160 ) N ;
    - spare_167 INVx1_ASAP7_75t_R + PLACED ( 56180 2160 ) N ;
    - spare_168 INVx1_ASAP7_75t_R + PLACED ( 56720 2160 ) N ;
    - spare_169 INVx1_ASAP7_75t_R + PLACED ( 57260 2160 ) N ;
    - spare_170 INVx1_ASAP7_75t_R + PLACED ( 57800 2160 ) N ;
    - spare_171 INVx1_ASAP7_75t_R + PLACED ( 58340 2160 ) N ;
    - spare_172 INVx1_ASAP7_75t_R + PLACED ( 58880 2160 ) N ;
    - spare_173 INVx1_ASAP7_75t_R + PLACED ( 59420 2160 ) N ;
    - spare_174 INVx1_ASAP7_75t_R + PLACED ( 59960 2160 ) N ;
    - spare_175 INVx1_ASAP7_75t_R + PLACED ( 60500 2160 ) N ;
    - spare_176 INVx1_ASAP7_75t_R + PLACED ( 61040 2160 ) N ;
    - spare_177 INVx1_ASAP7_75t_R + PLACED ( 61580 2160 ) N ;
    - spare_178 INVx1_ASAP7_75t_R + PLACED ( 62120 2160 ) N ;
    - spare_179 INVx1_ASAP7_75t_R + PLACED ( 62660 2160 ) N ;
    - spare_180 INVx1_ASAP7_75t_R + PLACED ( 63200 2160 ) N ;
    - spare_181 INVx1_ASAP7_75t_R + PLACED ( 63740 2160 ) N ;
    - spare_182 INVx1_ASAP7_75t_R + PLACED ( 64280 2160 ) N ;
    - spare_183 INVx1_ASAP7_75t_R + PLACED ( 64820 2160 ) N ;
    - spare_184 INVx1_ASAP7_75t_R + PLACED ( 65360 2160 ) N ;
    - spare_185 INVx1_ASAP7_75t_R + PLACED ( 65900 2160 ) N ;
    - spare_186 INVx1_ASAP7_75t_R + PLACED ( 66440 2160 ) N ;
    - spare_187 INVx1_ASAP7_75t_R + PLACED ( 66980 2160 ) N ;
    - spare_188 INVx1_ASAP7_75t_R + PLACED ( 67520 2160 ) N ;
    - spare_189 INVx1_ASAP7_75t_R + PLACED ( 68060 2160 ) N ;
    - spare_190 INVx1_ASAP7_75t_R + PLACED ( 68600 2160 ) N ;
    - spare_191 INVx1_ASAP7_75t_R + PLACED ( 69140 2160 ) N ;
    - spare_192 INVx1_ASAP7_75t_R + PLACED ( 69680 2160 ) N ;
    - spare_193 INVx1_ASAP7_75t_R + PLACED ( 70220 2160 ) N ;
    - spare_194 INVx1_ASAP7_75t_R + PLACED ( 70760 2160 ) N ;
    - spare_195 INVx1_ASAP7_75t_R + PLACED ( 71300 2160 ) N ;
    - spare_196 INVx1_ASAP7_75t_R + PLACED ( 71840 2160 ) N ;
    - spare_197 INVx1_ASAP7_75t_R + PLACED ( 72380 2160 ) N ;
    - spare_198 INVx1_ASAP7_75t_R + PLACED ( 72920 2160 ) N ;
    - spare_199 INVx1_ASAP7_75t_R + PLACED ( 73460 2160 ) N ;
    - spare_200 INVx1_ASAP7_75t_R + PLACED ( 20000 3240 ) N ;
    - spare_201 INVx1_ASAP7_75t_R + PLACED ( 20540 3240 ) N ;
    - spare_202 INVx1_ASAP7_75t_R + PLACED ( 21080 3240 ) N ;
    - spare_203 INVx1_ASAP7_75t_R + PLACED ( 21620 3240 ) N ;
    - spare_204 INVx1_ASAP7_75t_R + PLACED ( 22160 3240 ) N ;
    - spare_205 INVx1_ASAP7_75t_R + PLACED ( 22700 3240 ) N ;
    - spare_206 INVx1_ASAP7_75t_R + PLACED ( 23240 3240 ) N ;
    - spare_207 INVx1_ASAP7_75t_R + PLACED ( 23780 3240 ) N ;
    - spare_208 INVx1_ASAP7_75t_R + PLACED ( 24320 3240 ) N ;
    - spare_209 INVx1_ASAP7_75t_R + PLACED ( 24860 3240 ) N ;
    - spare_210 INVx1_ASAP7_75t_R + PLACED ( 25400 3240 ) N ;
    - spare_211 INVx1_ASAP7_75t_R + PLACED ( 25940 3240 ) N ;
    - spare_212 INVx1_ASAP7_75t_R + PLACED ( 26480 3240 ) N ;
    - spare_213 INVx1_ASAP7_75t_R + PLACED ( 27020 3240 ) N ;
    - spare_214 INVx1_ASAP7_75t_R + PLACED ( 27560 3240 ) N ;
    - spare_215 INVx1_ASAP7_75t_R + PLACED ( 28100 3240 ) N ;
    - spare_216 INVx1_ASAP7_75t_R + PLACED ( 28640 3240 ) N ;
    - spare_217 INVx1_ASAP7_75t_R + PLACED ( 29180 3240 ) N ;
    - spare_218 INVx1_ASAP7_75t_R + PLACED ( 29720 3240 ) N ;
    - spare_219 INVx1_ASAP7_75t_R + PLACED ( 30260 3240 ) N ;
    - spare_220 INVx1_ASAP7_75t_R + PLACED ( 30800 3240 ) N ;
    - spare_221 INVx1_ASAP7_75t_R + PLACED ( 31340 3240 ) N ;
    - spare_222 INVx1_ASAP7_75t_R + PLACED ( 31880 3240 ) N ;
    - spare_223 INVx1_ASAP7_75t_R + PLACED ( 32420 3240 ) N ;
    - spare_224 INVx1_ASAP7_75t_R + PLACED ( 32960 3240 ) N ;
    - spare_225 INVx1_ASAP7_75t_R + PLACED ( 33500 3240 ) N ;
    - spare_226 INVx1_ASAP7_75t_R + PLACED ( 34040 3240 ) N ;
    - spare_227 INVx1_ASAP7_75t_R + PLACED ( 34580 3240 ) N ;
    - spare_228 INVx1_ASAP7_75t_R + PLACED ( 35120 3240 ) N ;
    - spare_229 INVx1_ASAP7_75t_R + PLACED ( 35660 3240 ) N ;
    - spare_230 INVx1_ASAP7_75t_R + PLACED ( 36200 3240 ) N ;
    - spare_231 INVx1_ASAP7_75t_R + PLACED ( 36740 3240 ) N ;
    - spare_232 INVx1_ASAP7_75t_R + PLACED ( 37280 3240 ) N ;
    - spare_233 INVx1_ASAP7_75t_R + PLACED ( 37820 3240 ) N ;
    - spare_234 INVx1_ASAP7_75t_R + PLACED ( 38360 3240 ) N ;
    - spare_235 INVx1_ASAP7_75t_R + PLACED ( 38900 3240 ) N ;
    - spare_236 INVx1_ASAP7_75t_R + PLACED ( 39440 3240 ) N ;
    - spare_237 INVx1_ASAP7_75t_R + PLACED ( 39980 3240 ) N ;
    - spare_238 INVx1_ASAP7_75t_R + PLACED ( 40520 3240 ) N ;
    - spare_239 INVx1_ASAP7_75t_R + PLACED ( 41060 3240 ) N ;
    - spare_240 INVx1_ASAP7_75t_R + PLACED ( 41600 3240 ) N ;
    - spare_241 INVx1_ASAP7_75t_R + PLACED ( 42140 3240 ) N ;
    - spare_242 INVx1_ASAP7_75t_R + PLACED ( 42680 3240 ) N ;
    - spare_243 INVx1_ASAP7_75t_R + PLACED ( 43220 3240 ) N ;
    - spare_244 INVx1_ASAP7_75t_R + PLACED ( 43760 3240 ) N ;
    - spare_245 INVx1_ASAP7_75t_R + PLACED ( 44300 3240 ) N ;
    - spare_246 INVx1_ASAP7_75t_R + PLACED ( 44840 3240 ) N ;
    - spare_247 INVx1_ASAP7_75t_R + PLACED ( 45380 3240 ) N ;
    - spare_248 INVx1_ASAP7_75t_R + PLACED ( 45920 3240 ) N ;
    - spare_249 INVx1_ASAP7_75t_R + PLACED ( 46460 3240 ) N ;
    - spare_250 INVx1_ASAP7_75t_R + PLACED ( 47000 3240 ) N ;
    - spare_251 INVx1_ASAP7_75t_R + PLACED ( 47540 3240 ) N ;
    - spare_252 INVx1_ASAP7_75t_R + PLACED ( 48080 3240 ) N ;
    - spare_253 INVx1_ASAP7_75t_R + PLACED ( 48620 3240 ) N ;
    - spare_254 INVx1_ASAP7_75t_R + PLACED ( 49160 3240 ) N ;
    - spare_255 INVx1_ASAP7_75t_R + PLACED ( 49700 3240 ) N ;
    - spare_256 INVx1_ASAP7_75t_R + PLACED ( 50240 3240 ) N ;
    - spare_257 INVx1_ASAP7_75t_R + PLACED ( 50780 3240 ) N ;
    - spare_258 INVx1_ASAP7_75t_R + PLACED ( 51320 3240 ) N ;
    - spare_259 INVx1_ASAP7_75t_R + PLACED ( 51860 3240 ) N ;
    - spare_260 INVx1_ASAP7_75t_R + PLACED ( 52400 3240 ) N ;
    - spare_261 INVx1_ASAP7_75t_R + PLACED ( 52940 3240 ) N ;
    - spare_262 INVx1_ASAP7_75t_R + PLACED ( 53480 3240 ) N ;
    - spare_263 INVx1_ASAP7_75t_R + PLACED ( 54020 3240 ) N ;
    - spare_264 INVx1_ASAP7_75t_R + PLACED ( 54560 3240 ) N ;
    - spare_265 INVx1_ASAP7_75t_R + PLACED ( 55100 3240 ) N ;
    - spare_266 INVx1_ASAP7_75t_R + PLACED ( 55640 3240 ) N ;
    - spare_267 INVx1_ASAP7_75t_R + PLACED ( 56180 3240 ) N ;
    - spare_268 INVx1_ASAP7_75t_R + PLACED ( 56720 3240 ) N ;
    - spare_269 INVx1_ASAP7_75t_R + PLACED ( 57260 3240 ) N ;
    - spare_270 INVx1_ASAP7_75t_R + PLACED ( 57800 3240 ) N ;
    - spare_271 INVx1_ASAP7_75t_R + PLACED ( 58340 3240 ) N ;
    - spare_272 INVx1_ASAP7_75t_R + PLACED ( 58880 3240 ) N ;
    - spare_273 INVx1_ASAP7_75t_R + PLACED ( 59420 3240 ) N ;
    - spare_274 INVx1_ASAP7_75t_R + PLACED ( 59960 3240 ) N ;
    - spare_275 INVx1_ASAP7_75t_R + PLACED ( 60500 3240 ) N ;
    - spare_276 INVx1_ASAP7_75t_R + PLACED ( 61040 3240 ) N ;
    - spare_277 INVx1_ASAP7_75t_R + PLACED ( 61580 3240 ) N ;
    - spare_278 INVx1_ASAP7_75t_R + PLACED ( 62120 3240 ) N ;
    - spare_279 INVx1_ASAP7_75t_R + PLACED ( 62660 3240 ) N ;
    - spare_280 INVx1_ASAP7_75t_R + PLACED ( 63200 3240 ) N ;
    - spare_281 INVx1_ASAP7_75t_R + PLACED ( 63740 3240 ) N ;
    - spare_282 INVx1_ASAP7_75t_R + PLACED ( 64280 3240 ) N ;
    - spare_283 INVx1_ASAP7_75t_R + PLACED ( 64820 3240 ) N ;
    - spare_284 INVx1_ASAP7_75t_R + PLACED ( 65360 3240 ) N ;
    - spare_285 INVx1_ASAP7_75t_R + PLACED ( 65900 3240 ) N ;
    - spare_286 INVx1_ASAP7_75t_R + PLACED ( 66440 3240 ) N ;
    - spare_287 INVx1_ASAP7_75t_R + PLACED ( 66980 3240 ) N ;
    - spare_288 INVx1_ASAP7_75t_R + PLACED ( 67520 3240 ) N ;
    - spare_289 INVx1_ASAP7_75t_R + PLACED ( 68060 3240 ) N ;
    - spare_290 INVx1_ASAP7_75t_R + PLACED ( 68600 3240 ) N ;
    - spare_291 INVx1_ASAP7_75t_R + PLACED ( 69140 3240 ) N ;
    - spare_292 INVx1_ASAP7_75t_R + PLACED ( 69680 3240 ) N ;
    - spare_293 INVx1_ASAP7_75t_R + PLACED ( 70220 3240 ) N ;
    - spare_294 INVx1_ASAP7_75t_R + PLACED ( 70760 3240 ) N ;
    - spare_295 INVx1_ASAP7_75t_R + PLACED ( 71300 3240 ) N ;
    - spare_296 INVx1_ASAP7_75t_R + PLACED ( 71840 3240 ) N ;
    - spare_297 INVx1_ASAP7_75t_R + PLACED ( 72380 3240 ) N ;
    - spare_298 INVx1_ASAP7_75t_R + PLACED ( 72920 3240 ) N ;
    - spare_299 INVx1_ASAP7_75t_R + PLACED ( 73460 3240 ) N ;
    - spare_300 INVx1_ASAP7_75t_R + PLACED ( 20000 4320 ) N ;
    - spare_301 INVx1_ASAP7_75t_R + PLACED ( 20540 4320 ) N ;
    - spare_302 INVx1_ASAP7_75t_R + PLACED ( 21080 4320 ) N ;
    - spare_303 INVx1_ASAP7_75t_R + PLACED ( 21620 4320 ) N ;
    - spare_304 INVx1_ASAP7_75t_R + PLACED ( 22160 4320 ) N ;
    - spare_305 INVx1_ASAP7_75t_R + PLACED ( 22700 4320 ) N ;
    - spare_306 INVx1_ASAP7_75t_R + PLACED ( 23240 4320 ) N ;
    - spare_307 INVx1_ASAP7_75t_R + PLACED ( 23780 4320 ) N ;
    - spare_308 INVx1_ASAP7_75t_R + PLACED ( 24320 4320 ) N ;
    - spare_309 INVx1_ASAP7_75t_R + PLACED ( 24860 4320 ) N ;
    - spare_310 INVx1_ASAP7_75t_R + PLACED ( 25400 4320 ) N ;
    - spare_311 INVx1_ASAP7_75t_R + PLACED ( 25940 4320 ) N ;
    - spare_312 INVx1_ASAP7_75t_R + PLACED ( 26480 4320 ) N ;
    - spare_313 INVx1_ASAP7_75t_R + PLACED ( 27020 4320 ) N ;
    - spare_314 INVx1_ASAP7_75t_R + PLACED ( 27560 4320 ) N ;
    - spare_315 INVx1_ASAP7_75t_R + PLACED ( 28100 4320 ) N ;
    - spare_316 INVx1_ASAP7_75t_R + PLACED ( 28640 4320 ) N ;
    - spare_317 INVx1_ASAP7_75t_R + PLACED ( 29180 4320 ) N ;
    - spare_318 INVx1_ASAP7_75t_R + PLACED ( 29720 4320 ) N ;
    - spare_319 INVx1_ASAP7_75t_R + PLACED ( 30260 4320 ) N ;
    - spare_320 INVx1_ASAP7_75t_R + PLACED ( 30800 4320 ) N ;
    - spare_321 INVx1_ASAP7_75t_R + PLACED ( 31340 4320 ) N ;
    - spare_322 INVx1_ASAP7_75t_R + PLACED ( 31880 4320 ) N ;
    - spare_323 INVx1_ASAP7_75t_R + PLACED ( 32420 4320 ) N ;
    - spare_324 INVx1_ASAP7_75t_R + PLACED ( 32960 4320 ) N ;
    - spare_325 INVx1_ASAP7_75t_R + PLACED ( 33500 4320 ) N ;
    - spare_326 INVx1_ASAP7_75t_R + PLACED ( 34040 4320 ) N ;
    - spare_327 INVx1_ASAP7_75t_R + PLACED ( 34580 4320 ) N ;
    - spare_328 INVx1_ASAP7_75t_R + PLACED ( 35120 4320 ) N ;
    - spare_329 INVx1_ASAP7_75t_R + PLACED ( 35660 4320 ) N ;
    - spare_330 INVx1_ASAP7_75t_R + PLACED ( 36200 4320 ) N ;
    - spare_331 INVx1_ASAP7_75t_R + PLACED ( 36740 4320 ) N ;
    - spare_332 INVx1_ASAP7_75t_R + PLACED ( 37280 4320 ) N ;
    - spare_333 INVx1_ASAP7_75t_R + PLACED ( 37820 4320 ) N ;
    - spare_334 INVx1_ASAP7_75t_R + PLACED ( 38360 4320 ) N ;
    - spare_335 INVx1_ASAP7_75t_R + PLACED ( 38900 4320 ) N ;
    - spare_336 INVx1_ASAP7_75t_R + PLACED ( 39440 4320 ) N ;
    - spare_337 INVx1_ASAP7_75t_R + PLACED ( 39980 4320 ) N ;
    - spare_338 INVx1_ASAP7_75t_R + PLACED ( 40520 4320 ) N ;
    - spare_339 INVx1_ASAP7_75t_R + PLACED ( 41060 4320 ) N ;
    - spare_340 INVx1_ASAP7_75t_R + PLACED ( 41600 4320 ) N ;
    - spare_341 INVx1_ASAP7_75t_R + PLACED ( 42140 4320 ) N ;
    - spare_342 INVx1_ASAP7_75t_R + PLACED ( 42680 4320 ) N ;
    - spare_343 INVx1_ASAP7_75t_R + PLACED ( 43220 4320 ) N ;
    - spare_344 INVx1_ASAP7_75t_R + PLACED ( 43760 4320 ) N ;
    - spare_345 INVx1_ASAP7_75t_R + PLACED ( 44300 4320 ) N ;
    - spare_346 INVx1_ASAP7_75t_R + PLACED ( 44840 4320 ) N ;
    - spare_347 INVx1_ASAP7_75t_R + PLACED ( 45380 4320 ) N ;
    - spare_348 INVx1_ASAP7_75t_R + PLACED ( 45920 4320 ) N ;
    - spare_349 INVx1_ASAP7_75t_R + PLACED ( 46460 4320 ) N ;
    - spare_350 INVx1_ASAP7_75t_R + PLACED ( 47000 4320 ) N ;
    - spare_351 INVx1_ASAP7_75t_R + PLACED ( 47540 4320 ) N ;
    - spare_352 INVx1_ASAP7_75t_R + PLACED ( 48080 4320 ) N ;
    - spare_353 INVx1_ASAP7_75t_R + PLACED ( 48620 4320 ) N ;
    - spare_354 INVx1_ASAP7_75t_R + PLACED ( 49160 4320 ) N ;
    - spare_355 INVx1_ASAP7_75t_R + PLACED ( 49700 4320 ) N ;
    - spare_356 INVx1_ASAP7_75t_R + PLACED ( 50240 4320 ) N ;
    - spare_357 INVx1_ASAP7_75t_R + PLACED ( 50780 4320 ) N ;
    - spare_358 INVx1_ASAP7_75t_R + PLACED ( 51320 4320 ) N ;
    - spare_359 INVx1_ASAP7_75t_R + PLACED ( 51860 4320 ) N ;
    - spare_360 INVx1_ASAP7_75t_R + PLACED ( 52400 4320 ) N ;
    - spare_361 INVx1_ASAP7_75t_R + PLACED ( 52940 4320 ) N ;
    - spare_362 INVx1_ASAP7_75t_R + PLACED ( 53480 4320 ) N ;
    - spare_363 INVx1_ASAP7_75t_R + PLACED ( 54020 4320 ) N ;
    - spare_364 INVx1_ASAP7_75t_R + PLACED ( 54560 4320 ) N ;
    - spare_365 INVx1_ASAP7_75t_R + PLACED ( 55100 4320 ) N ;
    - spare_366 INVx1_ASAP7_75t_R + PLACED ( 55640 4320 ) N ;
    - spare_367 INVx1_ASAP7_75t_R + PLACED ( 56180 4320 ) N ;
    - spare_368 INVx1_ASAP7_75t_R + PLACED ( 56720 4320 ) N ;
    - spare_369 INVx1_ASAP7_75t_R + PLACED ( 57260 4320 ) N ;
    - spare_370 INVx1_ASAP7_75t_R + PLACED ( 57800 4320 ) N ;
    - spare_371 INVx1_ASAP7_75t_R + PLACED ( 58340 4320 ) N ;
    - spare_372 INVx1_ASAP7_75t_R + PLACED ( 58880 4320 ) N ;
    - spare_373 INVx1_ASAP7_75t_R + PLACED ( 59420 4320 ) N ;
    - spare_374 INVx1_ASAP7_75t_R + PLACED ( 59960 4320 ) N ;
    - spare_375 INVx1_ASAP7_75t_R + PLACED ( 60500 4320 ) N ;
    - spare_376 INVx1_ASAP7_75t_R + PLACED ( 61040 4320 ) N ;
    - spare_377 INVx1_ASAP7_75t_R + PLACED ( 61580 4320 ) N ;
    - spare_378 INVx1_ASAP7_75t_R + PLACED ( 62120 4320 ) N ;
    - spare_379 INVx1_ASAP7_75t_R + PLACED ( 62660 4320 ) N ;
    - spare_380 INVx1_ASAP7_75t_R + PLACED ( 63200 4320 ) N ;
    - spare_381 INVx1_ASAP7_75t_R + PLACED ( 63740 4320 ) N ;
    - spare_382 INVx1_ASAP7_75t_R + PLACED ( 64280 4320 ) N ;
    - spare_383 INVx1_ASAP7_75t_R + PLACED ( 64820 4320 ) N ;
    - spare_384 INVx1_ASAP7_75t_R + PLACED ( 65360 4320 ) N ;
    - spare_385 INVx1_ASAP7_75t_R + PLACED ( 65900 4320 ) N ;
    - spare_386 INVx1_ASAP7_75t_R + PLACED ( 66440 4320 ) N ;
    - spare_387 INVx1_ASAP7_75t_R + PLACED ( 66980 4320 ) N ;
    - spare_388 INVx1_ASAP7_75t_R + PLACED ( 67520 4320 ) N ;
    - spare_389 INVx1_ASAP7_75t_R + PLACED ( 68060 4320 ) N ;
    - spare_390 INVx1_ASAP7_75t_R + PLACED ( 68600 4320 ) N ;
    - spare_391 INVx1_ASAP7_75t_R + PLACED ( 69140 4320 ) N ;
    - spare_392 INVx1_ASAP7_75t_R + PLACED ( 69680 4320 ) N ;
    - spare_393 INVx1_ASAP7_75t_R + PLACED ( 70220 4320 ) N ;
    - spare_394 INVx1_ASAP7_75t_R + PLACED ( 70760 4320 ) N ;
    - spare_395 INVx1_ASAP7_75t_R + PLACED ( 71300 4320 ) N ;
    - spare_396 INVx1_ASAP7_75t_R + PLACED ( 71840 4320 ) N ;
    - spare_397 INVx1_ASAP7_75t_R + PLACED ( 72380 4320 ) N ;
    - spare_398 INVx1_ASAP7_75t_R + PLACED ( 72920 4320 ) N ;
    - spare_399 INVx1_ASAP7_75t_R + PLACED ( 73460 4320 ) N ;
    - spare_400 INVx1_ASAP7_75t_R + PLACED ( 20000 5400 ) N ;
    - spare_401 INVx1_ASAP7_75t_R + PLACED ( 20540 5400 ) N ;
    - spare_402 INVx1_ASAP7_75t_R + PLACED ( 21080 5400 ) N ;
    - spare_403 INVx1_ASAP7_75t_R + PLACED ( 21620 5400 ) N ;
    - spare_404 INVx1_ASAP7_75t_R + PLACED ( 22160 5400 ) N ;
    - spare_405 INVx1_ASAP7_75t_R + PLACED ( 22700 5400 ) N ;
    - spare_406 INVx1_ASAP7_75t_R + PLACED ( 23240 5400 ) N ;
    - spare_407 INVx1_ASAP7_75t_R + PLACED ( 23780 5400 ) N ;
    - spare_408 INVx1_ASAP7_75t_R + PLACED ( 24320 5400 ) N ;
    - spare_409 INVx1_ASAP7_75t_R + PLACED ( 24860 5400 ) N ;
    - spare_410 INVx1_ASAP7_75t_R + PLACED ( 25400 5400 ) N ;
    - spare_411 INVx1_ASAP7_75t_R + PLACED ( 25940 5400 ) N ;
    - spare_412 INVx1_ASAP7_75t_R + PLACED ( 26480 5400 ) N ;
    - spare_413 INVx1_ASAP7_75t_R + PLACED ( 27020 5400 ) N ;
    - spare_414 INVx1_ASAP7_75t_R + PLACED ( 27560 5400 ) N ;
    - spare_415 INVx1_ASAP7_75t_R + PLACED ( 28100 5400 ) N ;
    - spare_416 INVx1_ASAP7_75t_R + PLACED ( 28640 5400 ) N ;
    - spare_417 INVx1_ASAP7_75t_R + PLACED ( 29180 5400 ) N ;
    - spare_418 INVx1_ASAP7_75t_R + PLACED ( 29720 5400 ) N ;
    - spare_419 INVx1_ASAP7_75t_R + PLACED ( 30260 5400 ) N ;
    - spare_420 INVx1_ASAP7_75t_R + PLACED ( 30800 5400 ) N ;
    - spare_421 INVx1_ASAP7_75t_R + PLACED ( 31340 5400 ) N ;
    - spare_422 INVx1_ASAP7_75t_R + PLACED ( 31880 5400 ) N ;
    - spare_423 INVx1_ASAP7_75t_R + PLACED ( 32420 5400 ) N ;
    - spare_424 INVx1_ASAP7_75t_R + PLACED ( 32960 5400 ) N ;
    - spare_425 INVx1_ASAP7_75t_R + PLACED ( 33500 5400 ) N ;
    - spare_426 INVx1_ASAP7_75t_R + PLACED ( 34040 5400 ) N ;
    - spare_427 INVx1_ASAP7_75t_R + PLACED ( 34580 5400 ) N ;
    - spare_428 INVx1_ASAP7_75t_R + PLACED ( 35120 5400 ) N ;
    - spare_429 INVx1_ASAP7_75t_R + PLACED ( 35660 5400 ) N ;
    - spare_430 INVx1_ASAP7_75t_R + PLACED ( 36200 5400 ) N ;
    - spare_431 INVx1_ASAP7_75t_R + PLACED ( 36740 5400 ) N ;
    - spare_432 INVx1_ASAP7_75t_R + PLACED ( 37280 5400 ) N ;
    - spare_433 INVx1_ASAP7_75t_R + PLACED ( 37820 5400 ) N ;
    - spare_434 INVx1_ASAP7_75t_R + PLACED ( 38360 5400 ) N ;
    - spare_435 INVx1_ASAP7_75t_R + PLACED ( 38900 5400 ) N ;
    - spare_436 INVx1_ASAP7_75t_R + PLACED ( 39440 5400 ) N ;
    - spare_437 INVx1_ASAP7_75t_R + PLACED ( 39980 5400 ) N ;
    - spare_438 INVx1_ASAP7_75t_R + PLACED ( 40520 5400 ) N ;
    - spare_439 INVx1_ASAP7_75t_R + PLACED ( 41060 5400 ) N ;
    - spare_440 INVx1_ASAP7_75t_R + PLACED ( 41600 5400 ) N ;
    - spare_441 INVx1_ASAP7_75t_R + PLACED ( 42140 5400 ) N ;
    - spare_442 INVx1_ASAP7_75t_R + PLACED ( 42680 5400 ) N ;
    - spare_443 INVx1_ASAP7_75t_R + PLACED ( 43220 5400 ) N ;
    - spare_444 INVx1_ASAP7_75t_R + PLACED ( 43760 5400 ) N ;
    - spare_445 INVx1_ASAP7_75t_R + PLACED ( 44300 5400 ) N ;
    - spare_446 INVx1_ASAP7_75t_R + PLACED ( 44840 5400 ) N ;
    - spare_447 INVx1_ASAP7_75t_R + PLACED ( 45380 5400 ) N ;
    - spare_448 INVx1_ASAP7_75t_R + PLACED ( 45920 5400 ) N ;
    - spare_449 INVx1_ASAP7_75t_R + PLACED ( 46460 5400 ) N ;
    - spare_450 INVx1_ASAP7_75t_R + PLACED ( 47000 5400 ) N ;
    - spare_451 INVx1_ASAP7_75t_R + PLACED ( 47540 5400 ) N ;
    - spare_452 INVx1_ASAP7_75t_R + PLACED ( 48080 5400 ) N ;
    - spare_453 INVx1_ASAP7_75t_R + PLACED ( 48620 5400 ) N ;
    - spare_454 INVx1_ASAP7_75t_R + PLACED ( 49160 5400 ) N ;
    - spare_455 INVx1_ASAP7_75t_R + PLACED ( 49700 5400 ) N ;
    - spare_456 INVx1_ASAP7_75t_R + PLACED ( 50240 5400 ) N ;
    - spare_457 INVx1_ASAP7_75t_R + PLACED ( 50780 5400 ) N ;
    - spare_458 INVx1_ASAP7_75t_R + PLACED ( 51320 5400 ) N ;
    - spare_459 INVx1_ASAP7_75t_R + PLACED ( 51860 5400 ) N ;
    - spare_460 INVx1_ASAP7_75t_R + PLACED ( 52400 5400 ) N ;
    - spare_461 INVx1_ASAP7_75t_R + PLACED ( 52940 5400 ) N ;
    - spare_462 INVx1_ASAP7_75t_R + PLACED ( 53480 5400 ) N ;
    - spare_463 INVx1_ASAP7_75t_R + PLACED ( 54020 5400 ) N ;
    - spare_464 INVx1_ASAP7_75t_R + PLACED ( 54560 5400 ) N ;
    - spare_465 INVx1_ASAP7_75t_R + PLACED ( 55100 5400 ) N ;
    - spare_466 INVx1_ASAP7_75t_R + PLACED ( 55640 5400 ) N ;
    - spare_467 INVx1_ASAP7_75t_R + PLACED ( 56180 5400 ) N ;
    - spare_468 INVx1_ASAP7_75t_R + PLACED ( 56720 5400 ) N ;
    - spare_469 INVx1_ASAP7_75t_R + PLACED ( 57260 5400 ) N ;
    - spare_470 INVx1_ASAP7_75t_R + PLACED ( 57800 5400 ) N ;
    - spare_471 INVx1_ASAP7_75t_R + PLACED ( 58340 5400 ) N ;
    - spare_472 INVx1_ASAP7_75t_R + PLACED ( 58880 5400 ) N ;
    - spare_473 INVx1_ASAP7_75t_R + PLACED ( 59420 5400 ) N ;
    - spare_474 INVx1_ASAP7_75t_R + PLACED ( 59960 5400 ) N ;
    - spare_475 INVx1_ASAP7_75t_R + PLACED ( 60500 5400 ) N ;
    - spare_476 INVx1_ASAP7_75t_R + PLACED ( 61040 5400 ) N ;
    - spare_477 INVx1_ASAP7_75t_R + PLACED ( 61580 5400 ) N ;
    - spare_478 INVx1_ASAP7_75t_R + PLACED ( 62120 5400 ) N ;
    - spare_479 INVx1_ASAP7_75t_R + PLACED ( 62660 5400 ) N ;
    - spare_480 INVx1_ASAP7_75t_R + PLACED ( 63200 5400 ) N ;
    - spare_481 INVx1_ASAP7_75t_R + PLACED ( 63740 5400 ) N ;
    - spare_482 INVx1_ASAP7_75t_R + PLACED ( 64280 5400 ) N ;
    - spare_483 INVx1_ASAP7_75t_R + PLACED ( 64820 5400 ) N ;
    - spare_484 INVx1_ASAP7_75t_R + PLACED ( 65360 5400 ) N ;
    - spare_485 INVx1_ASAP7_75t_R + PLACED ( 65900 5400 ) N ;
    - spare_486 INVx1_ASAP7_75t_R + PLACED ( 66440 5400 ) N ;
    - spare_487 INVx1_ASAP7_75t_R + PLACED ( 66980 5400 ) N ;
    - spare_488 INVx1_ASAP7_75t_R + PLACED ( 67520 5400 ) N ;
    - spare_489 INVx1_ASAP7_75t_R + PLACED ( 68060 5400 ) N ;
    - spare_490 INVx1_ASAP7_75t_R + PLACED ( 68600 5400 ) N ;
    - spare_491 INVx1_ASAP7_75t_R + PLACED ( 69140 5400 ) N ;
    - spare_492 INVx1_ASAP7_75t_R + PLACED ( 69680 5400 ) N ;
    - spare_493 INVx1_ASAP7_75t_R + PLACED ( 70220 5400 ) N ;
    - spare_494 INVx1_ASAP7_75t_R + PLACED ( 70760 5400 ) N ;
    - spare_495 INVx1_ASAP7_75t_R + PLACED ( 71300 5400 ) N ;
    - spare_496 INVx1_ASAP7_75t_R + PLACED ( 71840 5400 ) N ;
    - spare_497 INVx1_ASAP7_75t_R + PLACED ( 72380 5400 ) N ;
    - spare_498 INVx1_ASAP7_75t_R + PLACED ( 72920 5400 ) N ;
    - spare_499 INVx1_ASAP7_75t_R + PLACED ( 73460 5400 ) N ;
END COMPONENTS
END DESIGN
