# Written by write_cases.py from eco_within.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swr_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 258 ;
    - u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 100000 100000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 10880 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 13600 ) FS ;
    - u_regs/ctrl\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 11040 10880 ) N ;
    - u_regs/_101_ sky130_fd_sc_hd__nand2_2 + PLACED ( 20240 10880 ) N ;
    - u_regs/_102_ sky130_fd_sc_hd__buf_2
      + SOURCE TIMING + PLACED ( 22540 10880 ) N ;
    - u_sweep/_201_ sky130_fd_sc_hd__mux2_1 + PLACED ( 11040 13600 ) FS ;
    - eco_backoff/_001_ sky130_fd_sc_hd__nor2_1 + PLACED ( 24000 10880 ) N ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 25840 10880 ) N ;
    - ANTENNA_RUN_0 sky130_fd_sc_hd__diode_2 + PLACED ( 18400 13600 ) FS ;
    - ECO_FILL_0 sky130_fd_sc_hd__fill_2 + PLACED ( 26760 10880 ) N ;
    - ECO_FILL_1 sky130_fd_sc_hd__decap_3 + PLACED ( 19320 13600 ) FS ;
    - ANTENNA_CASE_0 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 16320 ) N ;
    - ANTENNA_CASE_1 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 16320 ) N ;
    - ANTENNA_CASE_2 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 16320 ) N ;
    - ANTENNA_CASE_3 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 16320 ) N ;
    - ANTENNA_CASE_4 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 16320 ) N ;
    - ANTENNA_CASE_5 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 16320 ) N ;
    - ANTENNA_CASE_6 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 16320 ) N ;
    - ANTENNA_CASE_7 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 16320 ) N ;
    - ANTENNA_CASE_8 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 16320 ) N ;
    - ANTENNA_CASE_9 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 16320 ) N ;
    - ANTENNA_CASE_10 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 16320 ) N ;
    - ANTENNA_CASE_11 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 16320 ) N ;
    - ANTENNA_CASE_12 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 16320 ) N ;
    - ANTENNA_CASE_13 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 16320 ) N ;
    - ANTENNA_CASE_14 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 16320 ) N ;
    - ANTENNA_CASE_15 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 16320 ) N ;
    - ANTENNA_CASE_16 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 16320 ) N ;
    - ANTENNA_CASE_17 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 16320 ) N ;
    - ANTENNA_CASE_18 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 16320 ) N ;
    - ANTENNA_CASE_19 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 16320 ) N ;
    - ANTENNA_CASE_20 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 19040 ) N ;
    - ANTENNA_CASE_21 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 19040 ) N ;
    - ANTENNA_CASE_22 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 19040 ) N ;
    - ANTENNA_CASE_23 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 19040 ) N ;
    - ANTENNA_CASE_24 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 19040 ) N ;
    - ANTENNA_CASE_25 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 19040 ) N ;
    - ANTENNA_CASE_26 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 19040 ) N ;
    - ANTENNA_CASE_27 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 19040 ) N ;
    - ANTENNA_CASE_28 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 19040 ) N ;
    - ANTENNA_CASE_29 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 19040 ) N ;
    - ANTENNA_CASE_30 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 19040 ) N ;
    - ANTENNA_CASE_31 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 19040 ) N ;
    - ANTENNA_CASE_32 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 19040 ) N ;
    - ANTENNA_CASE_33 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 19040 ) N ;
    - ANTENNA_CASE_34 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 19040 ) N ;
    - ANTENNA_CASE_35 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 19040 ) N ;
    - ANTENNA_CASE_36 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 19040 ) N ;
    - ANTENNA_CASE_37 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 19040 ) N ;
    - ANTENNA_CASE_38 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 19040 ) N ;
    - ANTENNA_CASE_39 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 19040 ) N ;
    - ANTENNA_CASE_40 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 21760 ) N ;
    - ANTENNA_CASE_41 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 21760 ) N ;
    - ANTENNA_CASE_42 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 21760 ) N ;
    - ANTENNA_CASE_43 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 21760 ) N ;
    - ANTENNA_CASE_44 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 21760 ) N ;
    - ANTENNA_CASE_45 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 21760 ) N ;
    - ANTENNA_CASE_46 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 21760 ) N ;
    - ANTENNA_CASE_47 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 21760 ) N ;
    - ANTENNA_CASE_48 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 21760 ) N ;
    - ANTENNA_CASE_49 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 21760 ) N ;
    - ANTENNA_CASE_50 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 21760 ) N ;
    - ANTENNA_CASE_51 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 21760 ) N ;
    - ANTENNA_CASE_52 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 21760 ) N ;
    - ANTENNA_CASE_53 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 21760 ) N ;
    - ANTENNA_CASE_54 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 21760 ) N ;
    - ANTENNA_CASE_55 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 21760 ) N ;
    - ANTENNA_CASE_56 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 21760 ) N ;
    - ANTENNA_CASE_57 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 21760 ) N ;
    - ANTENNA_CASE_58 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 21760 ) N ;
    - ANTENNA_CASE_59 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 21760 ) N ;
    - ANTENNA_CASE_60 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 24480 ) N ;
    - ANTENNA_CASE_61 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 24480 ) N ;
    - ANTENNA_CASE_62 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 24480 ) N ;
    - ANTENNA_CASE_63 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 24480 ) N ;
    - ANTENNA_CASE_64 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 24480 ) N ;
    - ANTENNA_CASE_65 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 24480 ) N ;
    - ANTENNA_CASE_66 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 24480 ) N ;
    - ANTENNA_CASE_67 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 24480 ) N ;
    - ANTENNA_CASE_68 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 24480 ) N ;
    - ANTENNA_CASE_69 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 24480 ) N ;
    - ANTENNA_CASE_70 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 24480 ) N ;
    - ANTENNA_CASE_71 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 24480 ) N ;
    - ANTENNA_CASE_72 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 24480 ) N ;
    - ANTENNA_CASE_73 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 24480 ) N ;
    - ANTENNA_CASE_74 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 24480 ) N ;
    - ANTENNA_CASE_75 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 24480 ) N ;
    - ANTENNA_CASE_76 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 24480 ) N ;
    - ANTENNA_CASE_77 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 24480 ) N ;
    - ANTENNA_CASE_78 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 24480 ) N ;
    - ANTENNA_CASE_79 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 24480 ) N ;
    - ANTENNA_CASE_80 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 27200 ) N ;
    - ANTENNA_CASE_81 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 27200 ) N ;
    - ANTENNA_CASE_82 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 27200 ) N ;
    - ANTENNA_CASE_83 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 27200 ) N ;
    - ANTENNA_CASE_84 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 27200 ) N ;
    - ANTENNA_CASE_85 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 27200 ) N ;
    - ANTENNA_CASE_86 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 27200 ) N ;
    - ANTENNA_CASE_87 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 27200 ) N ;
    - ANTENNA_CASE_88 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 27200 ) N ;
    - ANTENNA_CASE_89 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 27200 ) N ;
    - ANTENNA_CASE_90 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 27200 ) N ;
    - ANTENNA_CASE_91 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 27200 ) N ;
    - ANTENNA_CASE_92 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 27200 ) N ;
    - ANTENNA_CASE_93 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 27200 ) N ;
    - ANTENNA_CASE_94 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 27200 ) N ;
    - ANTENNA_CASE_95 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 27200 ) N ;
    - ANTENNA_CASE_96 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 27200 ) N ;
    - ANTENNA_CASE_97 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 27200 ) N ;
    - ANTENNA_CASE_98 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 27200 ) N ;
    - ANTENNA_CASE_99 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 27200 ) N ;
    - ANTENNA_CASE_100 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 29920 ) N ;
    - ANTENNA_CASE_101 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 29920 ) N ;
    - ANTENNA_CASE_102 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 29920 ) N ;
    - ANTENNA_CASE_103 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 29920 ) N ;
    - ANTENNA_CASE_104 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 29920 ) N ;
    - ANTENNA_CASE_105 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 29920 ) N ;
    - ANTENNA_CASE_106 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 29920 ) N ;
    - ANTENNA_CASE_107 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 29920 ) N ;
    - ANTENNA_CASE_108 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 29920 ) N ;
    - ANTENNA_CASE_109 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 29920 ) N ;
    - ANTENNA_CASE_110 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 29920 ) N ;
    - ANTENNA_CASE_111 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 29920 ) N ;
    - ANTENNA_CASE_112 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 29920 ) N ;
    - ANTENNA_CASE_113 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 29920 ) N ;
    - ANTENNA_CASE_114 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 29920 ) N ;
    - ANTENNA_CASE_115 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 29920 ) N ;
    - ANTENNA_CASE_116 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 29920 ) N ;
    - ANTENNA_CASE_117 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 29920 ) N ;
    - ANTENNA_CASE_118 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 29920 ) N ;
    - ANTENNA_CASE_119 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 29920 ) N ;
    - ANTENNA_CASE_120 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 32640 ) N ;
    - ANTENNA_CASE_121 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 32640 ) N ;
    - ANTENNA_CASE_122 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 32640 ) N ;
    - ANTENNA_CASE_123 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 32640 ) N ;
    - ANTENNA_CASE_124 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 32640 ) N ;
    - ANTENNA_CASE_125 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 32640 ) N ;
    - ANTENNA_CASE_126 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 32640 ) N ;
    - ANTENNA_CASE_127 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 32640 ) N ;
    - ANTENNA_CASE_128 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 32640 ) N ;
    - ANTENNA_CASE_129 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 32640 ) N ;
    - ANTENNA_CASE_130 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 32640 ) N ;
    - ANTENNA_CASE_131 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 32640 ) N ;
    - ANTENNA_CASE_132 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 32640 ) N ;
    - ANTENNA_CASE_133 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 32640 ) N ;
    - ANTENNA_CASE_134 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 32640 ) N ;
    - ANTENNA_CASE_135 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 32640 ) N ;
    - ANTENNA_CASE_136 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 32640 ) N ;
    - ANTENNA_CASE_137 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 32640 ) N ;
    - ANTENNA_CASE_138 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 32640 ) N ;
    - ANTENNA_CASE_139 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 32640 ) N ;
    - ANTENNA_CASE_140 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 35360 ) N ;
    - ANTENNA_CASE_141 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 35360 ) N ;
    - ANTENNA_CASE_142 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 35360 ) N ;
    - ANTENNA_CASE_143 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 35360 ) N ;
    - ANTENNA_CASE_144 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 35360 ) N ;
    - ANTENNA_CASE_145 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 35360 ) N ;
    - ANTENNA_CASE_146 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 35360 ) N ;
    - ANTENNA_CASE_147 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 35360 ) N ;
    - ANTENNA_CASE_148 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 35360 ) N ;
    - ANTENNA_CASE_149 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 35360 ) N ;
    - ANTENNA_CASE_150 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 35360 ) N ;
    - ANTENNA_CASE_151 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 35360 ) N ;
    - ANTENNA_CASE_152 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 35360 ) N ;
    - ANTENNA_CASE_153 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 35360 ) N ;
    - ANTENNA_CASE_154 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 35360 ) N ;
    - ANTENNA_CASE_155 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 35360 ) N ;
    - ANTENNA_CASE_156 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 35360 ) N ;
    - ANTENNA_CASE_157 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 35360 ) N ;
    - ANTENNA_CASE_158 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 35360 ) N ;
    - ANTENNA_CASE_159 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 35360 ) N ;
    - ANTENNA_CASE_160 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 38080 ) N ;
    - ANTENNA_CASE_161 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 38080 ) N ;
    - ANTENNA_CASE_162 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 38080 ) N ;
    - ANTENNA_CASE_163 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 38080 ) N ;
    - ANTENNA_CASE_164 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 38080 ) N ;
    - ANTENNA_CASE_165 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 38080 ) N ;
    - ANTENNA_CASE_166 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 38080 ) N ;
    - ANTENNA_CASE_167 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 38080 ) N ;
    - ANTENNA_CASE_168 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 38080 ) N ;
    - ANTENNA_CASE_169 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 38080 ) N ;
    - ANTENNA_CASE_170 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 38080 ) N ;
    - ANTENNA_CASE_171 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 38080 ) N ;
    - ANTENNA_CASE_172 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 38080 ) N ;
    - ANTENNA_CASE_173 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 38080 ) N ;
    - ANTENNA_CASE_174 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 38080 ) N ;
    - ANTENNA_CASE_175 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 38080 ) N ;
    - ANTENNA_CASE_176 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 38080 ) N ;
    - ANTENNA_CASE_177 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 38080 ) N ;
    - ANTENNA_CASE_178 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 38080 ) N ;
    - ANTENNA_CASE_179 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 38080 ) N ;
    - ANTENNA_CASE_180 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 40800 ) N ;
    - ANTENNA_CASE_181 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 40800 ) N ;
    - ANTENNA_CASE_182 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 40800 ) N ;
    - ANTENNA_CASE_183 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 40800 ) N ;
    - ANTENNA_CASE_184 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 40800 ) N ;
    - ANTENNA_CASE_185 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 40800 ) N ;
    - ANTENNA_CASE_186 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 40800 ) N ;
    - ANTENNA_CASE_187 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 40800 ) N ;
    - ANTENNA_CASE_188 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 40800 ) N ;
    - ANTENNA_CASE_189 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 40800 ) N ;
    - ANTENNA_CASE_190 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 40800 ) N ;
    - ANTENNA_CASE_191 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 40800 ) N ;
    - ANTENNA_CASE_192 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 40800 ) N ;
    - ANTENNA_CASE_193 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 40800 ) N ;
    - ANTENNA_CASE_194 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 40800 ) N ;
    - ANTENNA_CASE_195 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 40800 ) N ;
    - ANTENNA_CASE_196 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 40800 ) N ;
    - ANTENNA_CASE_197 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 40800 ) N ;
    - ANTENNA_CASE_198 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 40800 ) N ;
    - ANTENNA_CASE_199 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 40800 ) N ;
    - ANTENNA_CASE_200 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 43520 ) N ;
    - ANTENNA_CASE_201 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 43520 ) N ;
    - ANTENNA_CASE_202 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 43520 ) N ;
    - ANTENNA_CASE_203 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 43520 ) N ;
    - ANTENNA_CASE_204 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 43520 ) N ;
    - ANTENNA_CASE_205 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 43520 ) N ;
    - ANTENNA_CASE_206 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 43520 ) N ;
    - ANTENNA_CASE_207 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 43520 ) N ;
    - ANTENNA_CASE_208 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 43520 ) N ;
    - ANTENNA_CASE_209 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 43520 ) N ;
    - ANTENNA_CASE_210 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 43520 ) N ;
    - ANTENNA_CASE_211 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 43520 ) N ;
    - ANTENNA_CASE_212 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 43520 ) N ;
    - ANTENNA_CASE_213 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 43520 ) N ;
    - ANTENNA_CASE_214 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 43520 ) N ;
    - ANTENNA_CASE_215 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 43520 ) N ;
    - ANTENNA_CASE_216 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 43520 ) N ;
    - ANTENNA_CASE_217 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 43520 ) N ;
    - ANTENNA_CASE_218 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 43520 ) N ;
    - ANTENNA_CASE_219 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 43520 ) N ;
    - ANTENNA_CASE_220 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 46240 ) N ;
    - ANTENNA_CASE_221 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 46240 ) N ;
    - ANTENNA_CASE_222 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 46240 ) N ;
    - ANTENNA_CASE_223 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 46240 ) N ;
    - ANTENNA_CASE_224 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 46240 ) N ;
    - ANTENNA_CASE_225 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 46240 ) N ;
    - ANTENNA_CASE_226 sky130_fd_sc_hd__diode_2 + PLACED ( 32760 46240 ) N ;
    - ANTENNA_CASE_227 sky130_fd_sc_hd__diode_2 + PLACED ( 33220 46240 ) N ;
    - ANTENNA_CASE_228 sky130_fd_sc_hd__diode_2 + PLACED ( 33680 46240 ) N ;
    - ANTENNA_CASE_229 sky130_fd_sc_hd__diode_2 + PLACED ( 34140 46240 ) N ;
    - ANTENNA_CASE_230 sky130_fd_sc_hd__diode_2 + PLACED ( 34600 46240 ) N ;
    - ANTENNA_CASE_231 sky130_fd_sc_hd__diode_2 + PLACED ( 35060 46240 ) N ;
    - ANTENNA_CASE_232 sky130_fd_sc_hd__diode_2 + PLACED ( 35520 46240 ) N ;
    - ANTENNA_CASE_233 sky130_fd_sc_hd__diode_2 + PLACED ( 35980 46240 ) N ;
    - ANTENNA_CASE_234 sky130_fd_sc_hd__diode_2 + PLACED ( 36440 46240 ) N ;
    - ANTENNA_CASE_235 sky130_fd_sc_hd__diode_2 + PLACED ( 36900 46240 ) N ;
    - ANTENNA_CASE_236 sky130_fd_sc_hd__diode_2 + PLACED ( 37360 46240 ) N ;
    - ANTENNA_CASE_237 sky130_fd_sc_hd__diode_2 + PLACED ( 37820 46240 ) N ;
    - ANTENNA_CASE_238 sky130_fd_sc_hd__diode_2 + PLACED ( 38280 46240 ) N ;
    - ANTENNA_CASE_239 sky130_fd_sc_hd__diode_2 + PLACED ( 38740 46240 ) N ;
    - ANTENNA_CASE_240 sky130_fd_sc_hd__diode_2 + PLACED ( 30000 48960 ) N ;
    - ANTENNA_CASE_241 sky130_fd_sc_hd__diode_2 + PLACED ( 30460 48960 ) N ;
    - ANTENNA_CASE_242 sky130_fd_sc_hd__diode_2 + PLACED ( 30920 48960 ) N ;
    - ANTENNA_CASE_243 sky130_fd_sc_hd__diode_2 + PLACED ( 31380 48960 ) N ;
    - ANTENNA_CASE_244 sky130_fd_sc_hd__diode_2 + PLACED ( 31840 48960 ) N ;
    - ANTENNA_CASE_245 sky130_fd_sc_hd__diode_2 + PLACED ( 32300 48960 ) N ;
END COMPONENTS
END DESIGN
