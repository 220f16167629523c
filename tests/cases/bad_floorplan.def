VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN baltrum_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
COMPONENTS 6 ;
    - u_issue.tag_sram0.macro fakeregfile_64x64 + FIXED ( 40000 6000 ) S ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 50000 20000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 52000 20000 ) N ;
    - flop_c SDFHx1_ASAP7_75t_L + PLACED ( 20000 20000 ) N ;
    - near_macro BUFx2_ASAP7_75t_R + PLACED ( 48500 10000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 60000 5000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 60000 21000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 60000 22000 ) N ;
    - scan_out[0] + NET q_b + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 60000 23000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 60000 24000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -120 -12 ) ( 120 12 ) + PLACED ( 60000 25000 ) N ;
    - link_req_valid + NET link_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -120 -12 ) ( 120 12 ) + PLACED ( 60000 26000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M5 ( -60 0 ) ( 60 40000 ) + FIXED ( 1000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M6 120 + SHAPE STRIPE ( 0 3000 ) ( 60000 3000 ) ;
END SPECIALNETS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - q_a ( flop_a QN ) ( flop_b SI ) ;
    - q_b ( flop_b QN ) ( PIN scan_out[0] ) ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
END NETS
END DESIGN
