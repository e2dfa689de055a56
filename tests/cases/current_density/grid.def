VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_density_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 4 ;
- via1_2
  + RECT Metal1 ( -920 -220 ) ( 920 220 )
  + RECT Via1 ( -710 -95 ) ( -520 95 )
  + RECT Via1 ( -300 -95 ) ( -110 95 )
  + RECT Via1 ( 110 -95 ) ( 300 95 )
  + RECT Via1 ( 520 -95 ) ( 710 95 )
  + RECT Metal2 ( -920 -220 ) ( 920 220 ) ;
- via2_3
  + RECT Metal2 ( -920 -220 ) ( 920 220 )
  + RECT Via2 ( -710 -95 ) ( -520 95 )
  + RECT Via2 ( -300 -95 ) ( -110 95 )
  + RECT Via2 ( 110 -95 ) ( 300 95 )
  + RECT Via2 ( 520 -95 ) ( 710 95 )
  + RECT Metal3 ( -920 -220 ) ( 920 220 ) ;
- via3_4
  + RECT Metal3 ( -920 -220 ) ( 920 220 )
  + RECT Via3 ( -710 -95 ) ( -520 95 )
  + RECT Via3 ( -300 -95 ) ( -110 95 )
  + RECT Via3 ( 110 -95 ) ( 300 95 )
  + RECT Via3 ( 520 -95 ) ( 710 95 )
  + RECT Metal4 ( -920 -220 ) ( 920 220 ) ;
- via4_5
  + RECT Metal4 ( -920 -865 ) ( 920 865 )
  + RECT Via4 ( -815 -815 ) ( -625 -625 )
  + RECT Via4 ( -335 -815 ) ( -145 -625 )
  + RECT Via4 ( 145 -815 ) ( 335 -625 )
  + RECT Via4 ( 625 -815 ) ( 815 -625 )
  + RECT Via4 ( -815 -335 ) ( -625 -145 )
  + RECT Via4 ( -335 -335 ) ( -145 -145 )
  + RECT Via4 ( 145 -335 ) ( 335 -145 )
  + RECT Via4 ( 625 -335 ) ( 815 -145 )
  + RECT Via4 ( -815 145 ) ( -625 335 )
  + RECT Via4 ( -335 145 ) ( -145 335 )
  + RECT Via4 ( 145 145 ) ( 335 335 )
  + RECT Via4 ( 625 145 ) ( 815 335 )
  + RECT Via4 ( -815 625 ) ( -625 815 )
  + RECT Via4 ( -335 625 ) ( -145 815 )
  + RECT Via4 ( 145 625 ) ( 335 815 )
  + RECT Via4 ( 625 625 ) ( 815 815 )
  + RECT Metal5 ( -865 -1100 ) ( 865 1100 ) ;
END VIAS
PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER Metal5 ( -100 -1100 ) ( 100 1100 )
    + FIXED ( 19900 10000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 2000 ) ( 20000 2000 )
    NEW Metal4 1840 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
    NEW Metal5 2200 + SHAPE STRIPE ( 0 10000 ) ( 20000 10000 )
    NEW Metal1 0 + SHAPE STRIPE ( 10000 2000 ) via1_2
    NEW Metal2 0 + SHAPE STRIPE ( 10000 2000 ) via2_3
    NEW Metal3 0 + SHAPE STRIPE ( 10000 2000 ) via3_4
    NEW Metal4 0 + SHAPE STRIPE ( 10000 10000 ) via4_5 ;
END SPECIALNETS
END DESIGN
