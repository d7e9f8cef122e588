VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
- TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 5520 2720 ) N ;
- u_flop sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5980 2720 ) N ;
- u_mux sky130_fd_sc_hd__mux4_1
    + PLACED ( 5980 5440 ) FS ;
- g_bit\[0\].u_bit sky130_fd_sc_hd__nand2_1 + PLACED ( 12420 2720 ) N ;
- FILLER_0_1 sky130_fd_sc_hd__fill_2 + PLACED ( 13340 2720 ) N ;
END COMPONENTS
END DESIGN
