VERSION 5.8 ;
DESIGN wire_fault ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
NETS 2 ;
    - legal ( a X ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 5000 )
      NEW Metal5 ( 1000 5000 ) ( 9000 * ) ;
    - illegal ( c X ) ( d A ) + USE SIGNAL
      + ROUTED Metal5 ( 2000 2000 ) TopVia1EWNS
      NEW TopMetal1 ( 2000 2000 ) ( * 9000 ) ;
END NETS
END DESIGN
