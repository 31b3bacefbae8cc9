VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 5 ;
- a ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 100 200 ) ( 400 * ) NEW M3 ( 400 200 ) ( * 700 ) ;
- b ( u2 Y ) ( u3 A ) + USE SIGNAL
  + ROUTED M2 ( 500 200 ) ( 800 * ) ;
- clk_trunk ( cb1 Y ) ( cb2 A ) + USE CLOCK + NONDEFAULTRULE NDR_1
  + ROUTED M2 ( 100 900 ) ( 300 * ) NEW M5 ( 300 900 ) ( * 2100 ) ;
- clk_leaf ( cb2 Y ) ( f1 CLK ) + USE CLOCK + NONDEFAULTRULE NDR_1
  + ROUTED M2 ( 800 900 ) ( 1000 * ) ;
- hold1 ( h1 Y ) ( u3 B ) + USE SIGNAL
  + ROUTED M2 ( 600 300 ) ( 700 * ) ;
END NETS
END DESIGN
