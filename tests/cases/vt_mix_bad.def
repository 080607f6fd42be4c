VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_mix_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 2160 ) ;
COMPONENTS 6 ;
- u_and AND2x2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
- u_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
- u_buffer BUFx2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_fill FILLERxp5_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
- u_decap DECAPx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
