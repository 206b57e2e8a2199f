VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unknown_master ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - kept sg13g2_inv_1 + PLACED ( 5040 3780 ) N ;
    - lost sg13g2_inv_99 + PLACED ( 10080 3780 ) N ;
END COMPONENTS
END DESIGN
