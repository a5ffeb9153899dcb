VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcdi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1020120 620160 ) ;
ROW ROW_0 unithd 10120 10880 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 10120 16320 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 10120 19040 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 10120 21760 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 10120 24480 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 10120 27200 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 10120 29920 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 10120 32640 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 10120 35360 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 10120 38080 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 10120 40800 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 10120 43520 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 10120 46240 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 10120 48960 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 10120 51680 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 10120 54400 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 10120 57120 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 10120 59840 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 10120 62560 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 10120 65280 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 10120 68000 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 10120 70720 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 10120 73440 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 10120 76160 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_25 unithd 10120 78880 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_26 unithd 10120 81600 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_27 unithd 10120 84320 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_28 unithd 10120 87040 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_29 unithd 10120 89760 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_30 unithd 10120 92480 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_31 unithd 10120 95200 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_32 unithd 10120 97920 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_33 unithd 10120 100640 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_34 unithd 10120 103360 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_35 unithd 10120 106080 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_36 unithd 10120 108800 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_37 unithd 10120 111520 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_38 unithd 10120 114240 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_39 unithd 10120 116960 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_40 unithd 10120 119680 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_41 unithd 10120 122400 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_42 unithd 10120 125120 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_43 unithd 10120 127840 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_44 unithd 10120 130560 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_45 unithd 10120 133280 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_46 unithd 10120 136000 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_47 unithd 10120 138720 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_48 unithd 10120 141440 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_49 unithd 10120 144160 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_50 unithd 10120 146880 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_51 unithd 10120 149600 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_52 unithd 10120 152320 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_53 unithd 10120 155040 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_54 unithd 10120 157760 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_55 unithd 10120 160480 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_56 unithd 10120 163200 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_57 unithd 10120 165920 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_58 unithd 10120 168640 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_59 unithd 10120 171360 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_60 unithd 10120 174080 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_61 unithd 10120 176800 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_62 unithd 10120 179520 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_63 unithd 10120 182240 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_64 unithd 10120 184960 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_65 unithd 10120 187680 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_66 unithd 10120 190400 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_67 unithd 10120 193120 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_68 unithd 10120 195840 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_69 unithd 10120 198560 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_70 unithd 10120 201280 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_71 unithd 10120 204000 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_72 unithd 10120 206720 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_73 unithd 10120 209440 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_74 unithd 10120 212160 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_75 unithd 10120 214880 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_76 unithd 10120 217600 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_77 unithd 10120 220320 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_78 unithd 10120 223040 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_79 unithd 10120 225760 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_80 unithd 10120 228480 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_81 unithd 10120 231200 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_82 unithd 10120 233920 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_83 unithd 10120 236640 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_84 unithd 10120 239360 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_85 unithd 10120 242080 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_86 unithd 10120 244800 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_87 unithd 10120 247520 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_88 unithd 10120 250240 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_89 unithd 10120 252960 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_90 unithd 10120 255680 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_91 unithd 10120 258400 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_92 unithd 10120 261120 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_93 unithd 10120 263840 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_94 unithd 10120 266560 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_95 unithd 10120 269280 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_96 unithd 10120 272000 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_97 unithd 10120 274720 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_98 unithd 10120 277440 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_99 unithd 10120 280160 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_100 unithd 10120 282880 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_101 unithd 10120 285600 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_102 unithd 10120 288320 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_103 unithd 10120 291040 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_104 unithd 10120 293760 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_105 unithd 10120 296480 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_106 unithd 10120 299200 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_107 unithd 10120 301920 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_108 unithd 10120 304640 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_109 unithd 10120 307360 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_110 unithd 10120 310080 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_111 unithd 10120 312800 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_112 unithd 10120 315520 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_113 unithd 10120 318240 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_114 unithd 10120 320960 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_115 unithd 10120 323680 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_116 unithd 10120 326400 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_117 unithd 10120 329120 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_118 unithd 10120 331840 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_119 unithd 10120 334560 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_120 unithd 10120 337280 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_121 unithd 10120 340000 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_122 unithd 10120 342720 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_123 unithd 10120 345440 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_124 unithd 10120 348160 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_125 unithd 10120 350880 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_126 unithd 10120 353600 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_127 unithd 10120 356320 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_128 unithd 10120 359040 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_129 unithd 10120 361760 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_130 unithd 10120 364480 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_131 unithd 10120 367200 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_132 unithd 10120 369920 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_133 unithd 10120 372640 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_134 unithd 10120 375360 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_135 unithd 10120 378080 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_136 unithd 10120 380800 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_137 unithd 10120 383520 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_138 unithd 10120 386240 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_139 unithd 10120 388960 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_140 unithd 10120 391680 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_141 unithd 10120 394400 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_142 unithd 10120 397120 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_143 unithd 10120 399840 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_144 unithd 10120 402560 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_145 unithd 10120 405280 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_146 unithd 10120 408000 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_147 unithd 10120 410720 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_148 unithd 10120 413440 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_149 unithd 10120 416160 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_150 unithd 10120 418880 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_151 unithd 10120 421600 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_152 unithd 10120 424320 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_153 unithd 10120 427040 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_154 unithd 10120 429760 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_155 unithd 10120 432480 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_156 unithd 10120 435200 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_157 unithd 10120 437920 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_158 unithd 10120 440640 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_159 unithd 10120 443360 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_160 unithd 10120 446080 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_161 unithd 10120 448800 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_162 unithd 10120 451520 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_163 unithd 10120 454240 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_164 unithd 10120 456960 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_165 unithd 10120 459680 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_166 unithd 10120 462400 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_167 unithd 10120 465120 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_168 unithd 10120 467840 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_169 unithd 10120 470560 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_170 unithd 10120 473280 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_171 unithd 10120 476000 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_172 unithd 10120 478720 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_173 unithd 10120 481440 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_174 unithd 10120 484160 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_175 unithd 10120 486880 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_176 unithd 10120 489600 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_177 unithd 10120 492320 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_178 unithd 10120 495040 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_179 unithd 10120 497760 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_180 unithd 10120 500480 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_181 unithd 10120 503200 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_182 unithd 10120 505920 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_183 unithd 10120 508640 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_184 unithd 10120 511360 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_185 unithd 10120 514080 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_186 unithd 10120 516800 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_187 unithd 10120 519520 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_188 unithd 10120 522240 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_189 unithd 10120 524960 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_190 unithd 10120 527680 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_191 unithd 10120 530400 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_192 unithd 10120 533120 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_193 unithd 10120 535840 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_194 unithd 10120 538560 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_195 unithd 10120 541280 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_196 unithd 10120 544000 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_197 unithd 10120 546720 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_198 unithd 10120 549440 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_199 unithd 10120 552160 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_200 unithd 10120 554880 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_201 unithd 10120 557600 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_202 unithd 10120 560320 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_203 unithd 10120 563040 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_204 unithd 10120 565760 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_205 unithd 10120 568480 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_206 unithd 10120 571200 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_207 unithd 10120 573920 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_208 unithd 10120 576640 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_209 unithd 10120 579360 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_210 unithd 10120 582080 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_211 unithd 10120 584800 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_212 unithd 10120 587520 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_213 unithd 10120 590240 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_214 unithd 10120 592960 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_215 unithd 10120 595680 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_216 unithd 10120 598400 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_217 unithd 10120 601120 FS DO 2174 BY 1 STEP 460 0 ;
ROW ROW_218 unithd 10120 603840 N DO 2174 BY 1 STEP 460 0 ;
ROW ROW_219 unithd 10120 606560 FS DO 2174 BY 1 STEP 460 0 ;
COMPONENTS 21 ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 20240 21760 ) N ;
    - spare_0_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 24840 21760 ) N ;
    - spare_0_buf_2 sky130_fd_sc_hd__buf_2 + PLACED ( 29440 21760 ) N ;
    - spare_0_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 34040 21760 ) N ;
    - spare_0_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 38640 21760 ) N ;
    - spare_0_a21oi_1 sky130_fd_sc_hd__a21oi_1 + PLACED ( 43240 21760 ) N ;
    - spare_0_xor2_1 sky130_fd_sc_hd__xor2_1 + PLACED ( 47840 21760 ) N ;
    - spare_0_mux2_1 sky130_fd_sc_hd__mux2_1 + PLACED ( 52440 21760 ) N ;
    - spare_0_sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 57040 21760 ) N ;
    - spare_0_diode_2 sky130_fd_sc_hd__diode_2 + PLACED ( 61640 21760 ) N ;
    - u_logic sky130_fd_sc_hd__inv_1 + PLACED ( 20240 27200 ) N ;
    - u_load sky130_fd_sc_hd__inv_1 + PLACED ( 24840 27200 ) N ;
    - u_tie_load sky130_fd_sc_hd__inv_1 + PLACED ( 29440 27200 ) N ;
    - spare_1_tie sky130_fd_sc_hd__conb_1 + PLACED ( 20240 38080 ) N ;
    - spare_1_inv_2 sky130_fd_sc_hd__inv_2 + PLACED ( 24840 38080 ) N ;
    - spare_1_nand2_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 29440 38080 ) N ;
    - spare_1_nor2_1 sky130_fd_sc_hd__nor2_1 + PLACED ( 34040 38080 ) N ;
    - spare_1_and2_1 sky130_fd_sc_hd__and2_1 + PLACED ( 38640 38080 ) N ;
    - spare_1_or2_1 sky130_fd_sc_hd__or2_1 + PLACED ( 43240 38080 ) N ;
    - spare_1_o21ai_1 sky130_fd_sc_hd__o21ai_1 + PLACED ( 47840 38080 ) N ;
    - spare_1_sdfrtp_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 52440 38080 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 500000 1000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 520000 1000 ) N ;
END PINS
NETS 8 ;
    - spare_0_low ( spare_0_tie LO ) ( spare_0_inv_2 A ) ( spare_0_buf_2 A ) ( spare_0_nand2_1 A ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_a21oi_1 A1 ) ( spare_0_a21oi_1 A2 ) ( spare_0_a21oi_1 B1 ) ( spare_0_xor2_1 A ) ( spare_0_xor2_1 B ) ( spare_0_mux2_1 A0 ) ( spare_0_mux2_1 A1 ) ( spare_0_mux2_1 S ) ( spare_0_sdfrtp_1 D ) ( spare_0_diode_2 DIODE ) ( spare_0_sdfrtp_1 SCE ) ( u_logic A ) ( u_tie_load A ) ;
    - spare_0_high ( spare_0_tie HI ) ( spare_0_sdfrtp_1 RESET_B ) ;
    - logic_net ( spare_0_nand2_1 B ) ( spare_0_sdfrtp_1 CLK ) ( u_logic Y ) ;
    - loaded_net ( spare_0_inv_2 Y ) ( u_load A ) ;
    - spare_1_low ( spare_1_tie LO ) ( spare_1_inv_2 A ) ( spare_1_nand2_1 A ) ( spare_1_nand2_1 B ) ( spare_1_nor2_1 A ) ( spare_1_nor2_1 B ) ( spare_1_and2_1 A ) ( spare_1_and2_1 B ) ( spare_1_or2_1 A ) ( spare_1_or2_1 B ) ( spare_1_o21ai_1 A1 ) ( spare_1_o21ai_1 A2 ) ( spare_1_o21ai_1 B1 ) ( spare_1_sdfrtp_1 D ) ;
    - spare_1_high ( spare_1_tie HI ) ( spare_1_sdfrtp_1 RESET_B ) ;
    - core_clk ( PIN core_clk ) ( spare_1_sdfrtp_1 CLK ) ;
    - scan_en ( PIN scan_en ) ( spare_1_sdfrtp_1 SCE ) ;
END NETS
END DESIGN
