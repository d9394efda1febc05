VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swr_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 10 ;
    - u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 100000 100000 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 10880 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 10120 13600 ) FS ;
    - u_regs/ctrl\[0\]$_DFF_PN0_ sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 11040 10880 ) N ;
    - u_regs/_101_ sky130_fd_sc_hd__nand2_1 + PLACED ( 20240 10880 ) N ;
    - u_regs/_102_ sky130_fd_sc_hd__buf_2
      + SOURCE TIMING + PLACED ( 22080 10880 ) N ;
    - u_sweep/_201_ sky130_fd_sc_hd__mux2_1 + PLACED ( 11040 13600 ) FS ;
    - u_sweep/_202_ sky130_fd_sc_hd__inv_1 + PLACED ( 16560 13600 ) FS ;
    - FILLER_0_1 sky130_fd_sc_hd__fill_8 + PLACED ( 24000 10880 ) N ;
    - FILLER_1_1 sky130_fd_sc_hd__decap_4 + PLACED ( 18400 13600 ) FS ;
END COMPONENTS
END DESIGN
