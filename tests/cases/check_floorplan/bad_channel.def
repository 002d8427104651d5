VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nfc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 800100 ) ;
ROW ROW_0 CoreSite 3840 3780 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3840 7560 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 3840 11340 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 3840 15120 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 3840 18900 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 3840 22680 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 3840 26460 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 3840 30240 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 3840 34020 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 3840 37800 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 3840 41580 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 3840 45360 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 3840 49140 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 3840 52920 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 3840 56700 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 3840 60480 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 3840 64260 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 3840 68040 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 3840 71820 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 3840 75600 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 3840 79380 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 3840 83160 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 3840 86940 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 3840 90720 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 3840 94500 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 3840 98280 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 3840 102060 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 3840 105840 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 3840 109620 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 3840 113400 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 3840 117180 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 3840 120960 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 3840 124740 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 3840 128520 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 3840 132300 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 3840 136080 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 3840 139860 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 3840 143640 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 3840 147420 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 3840 151200 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 3840 154980 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 3840 158760 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 3840 162540 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 3840 166320 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 3840 170100 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 3840 173880 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 3840 177660 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 3840 181440 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 3840 185220 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 3840 189000 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 3840 192780 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 3840 196560 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 3840 200340 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 3840 204120 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 3840 207900 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 3840 211680 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 3840 215460 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 3840 219240 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 3840 223020 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 3840 226800 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 3840 230580 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 3840 234360 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 3840 238140 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 3840 241920 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 3840 245700 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 3840 249480 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 3840 253260 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 3840 257040 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 3840 260820 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 3840 264600 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 3840 268380 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 3840 272160 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 3840 275940 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 3840 279720 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 3840 283500 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 3840 287280 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 3840 291060 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 3840 294840 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 3840 298620 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 3840 302400 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 3840 306180 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 3840 309960 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 3840 313740 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 3840 317520 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 3840 321300 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 3840 325080 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 3840 328860 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 3840 332640 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 3840 336420 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 3840 340200 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 3840 343980 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 3840 347760 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 3840 351540 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 3840 355320 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 3840 359100 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 3840 362880 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 3840 366660 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 3840 370440 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 3840 374220 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 3840 378000 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 3840 381780 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 3840 385560 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 3840 389340 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 3840 393120 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 3840 396900 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 3840 400680 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 3840 404460 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 3840 408240 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 3840 412020 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 3840 415800 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 3840 419580 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 3840 423360 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 3840 427140 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 3840 430920 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 3840 434700 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 3840 438480 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 3840 442260 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 3840 446040 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 3840 449820 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 3840 453600 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 3840 457380 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 3840 461160 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 3840 464940 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 3840 468720 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 3840 472500 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 3840 476280 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 3840 480060 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 3840 483840 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 3840 487620 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 3840 491400 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 3840 495180 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 3840 498960 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 3840 502740 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 3840 506520 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 3840 510300 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 3840 514080 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 3840 517860 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 3840 521640 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 3840 525420 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 3840 529200 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 3840 532980 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 3840 536760 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 3840 540540 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 3840 544320 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 3840 548100 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 3840 551880 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 3840 555660 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 3840 559440 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 3840 563220 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 3840 567000 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 3840 570780 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 3840 574560 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 3840 578340 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 3840 582120 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 3840 585900 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 3840 589680 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 3840 593460 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 3840 597240 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 3840 601020 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 3840 604800 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 3840 608580 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 3840 612360 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 3840 616140 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 3840 619920 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 3840 623700 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 3840 627480 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 3840 631260 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 3840 635040 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 3840 638820 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 3840 642600 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 3840 646380 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 3840 650160 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 3840 653940 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 3840 657720 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 3840 661500 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 3840 665280 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 3840 669060 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 3840 672840 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 3840 676620 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 3840 680400 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 3840 684180 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 3840 687960 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 3840 691740 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 3840 695520 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 3840 699300 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 3840 703080 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 3840 706860 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 3840 710640 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 3840 714420 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 3840 718200 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 3840 721980 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 3840 725760 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 3840 729540 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 3840 733320 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 3840 737100 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 3840 740880 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 3840 744660 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 3840 748440 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 3840 752220 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 3840 756000 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 3840 759780 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 3840 763560 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 3840 767340 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 3840 771120 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 3840 774900 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 3840 778680 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 3840 782460 N DO 4150 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 3840 786240 FS DO 4150 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 3840 790020 N DO 4150 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_rbuf.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 3840 600000 ) FS ;
    - u_wbuf.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 900000 620000 ) N ;
    - phy_register sg13g2_dfrbp_1 + PLACED ( 1200000 700000 ) N ;
    - near_sram sg13g2_inv_1 + PLACED ( 895200 615000 ) N ;
END COMPONENTS
PINS 5 ;
    - phy_dq_out[0] + NET phy_dq_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -400 ) ( 100 400 ) + PLACED ( 1200000 799700 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -400 ) ( 100 400 ) + PLACED ( 1000000 400 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 800000 799700 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 500000 400000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal1 ( -1100 -1100 ) ( 1100 1100 ) + FIXED ( 540000 400000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - phy_dq_out[0] ( PIN phy_dq_out[0] ) ( phy_register Q ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( phy_register CLK ) + USE SIGNAL ;
    - op_valid ( PIN op_valid ) ( near_sram A ) + USE SIGNAL ;
END NETS
END DESIGN
