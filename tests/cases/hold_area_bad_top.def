VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_area_bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
- u_part0 hold_area_bad ;
- u_part1 hold_area_bad ;
- u_spine.valid_reg DFFHQNx1_ASAP7_75t_R ;
- _2001_ NAND2xp5_ASAP7_75t_R ;
- hold10 BUFx2_ASAP7_75t_R ;
- TAP_1 TAPCELL_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
