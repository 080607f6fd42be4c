# Clock gate with SE tied low: its flop stops during shift
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_shift_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2160 ) ;
COMPONENTS 5 ;
- u_tie TIELOx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_gate ICGx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
- r_first SDFHx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
- r_second SDFHx1_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
- r_third SDFHx1_ASAP7_75t_L + PLACED ( 12000 0 ) N ;
END COMPONENTS
PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 9 ;
- core_clk ( PIN core_clk ) ( u_gate CLK ) ( r_first CLK ) ( r_third CLK ) ;
- tied_low ( u_tie L ) ( u_gate ENA ) ( u_gate SE ) ;
- gated_clock ( u_gate GCLK ) ( r_second CLK ) ;
- scan_en ( PIN scan_en ) ( r_first SE ) ( r_second SE ) ( r_third SE ) ;
- data_in ( PIN data_in ) ( r_first D ) ( r_second D ) ( r_third D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( r_first SI ) ;
- first_q ( r_first QN ) ( r_second SI ) ;
- second_q ( r_second QN ) ( r_third SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( r_third QN ) ;
END NETS
END DESIGN
