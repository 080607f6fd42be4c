VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chains_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 4320 ) ;
COMPONENTS 8 ;
- u_gate ICGx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- r_first SDFHx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- u_invert INVx1_ASAP7_75t_L + PLACED ( 5000 0 ) N ;
- r_second SDFHx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
- r_core SDFHx1_ASAP7_75t_L + PLACED ( 0 2160 ) N ;
- r_axi SDFHx1_ASAP7_75t_L + PLACED ( 4000 2160 ) N ;
- r_loose SDFHx1_ASAP7_75t_L + PLACED ( 8000 2160 ) N ;
- r_plain DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 2160 ) N ;
END COMPONENTS
PINS 7 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
- core_clk ( PIN core_clk ) ( u_gate CLK ) ( r_core CLK ) ( r_loose CLK ) ( r_plain CLK ) ;
- axi_clk ( PIN axi_clk ) ( r_axi CLK ) ;
- gated_clock ( u_gate GCLK ) ( r_first CLK ) ( r_second CLK ) ;
- scan_en ( PIN scan_en ) ( u_gate SE ) ( r_first SE ) ( r_second SE ) ( r_core SE ) ( r_axi SE ) ( r_loose SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( r_first SI ) ;
- first_q ( r_first QN ) ( u_invert A ) ;
- first_q_bar ( u_invert Y ) ( r_second SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( r_second QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( r_core SI ) ;
- core_q ( r_core QN ) ( r_axi SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( r_axi QN ) ;
END NETS
END DESIGN
