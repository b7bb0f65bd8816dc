VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
COMPONENTS 4 ;
- inverter0 INVx1_ASAP7_75t_SL ;
- inverter1 INVx1_ASAP7_75t_SL ;
- buffer0 BUFx2_ASAP7_75t_SL ;
- buffer1 BUFx2_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
