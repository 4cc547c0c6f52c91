# u_first and u_second abut; u_third stands 64 nm off u_second, with no wire between
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abutment_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;

COMPONENTS 3 ;
- u_first abutment_block + FIXED ( 0 0 ) N ;
- u_second abutment_block + FIXED ( 10000 0 ) N ;
- u_third abutment_block + FIXED ( 20064 0 ) N ;
END COMPONENTS

NETS 2 ;
- joined ( u_first Y ) ( u_second A ) + USE SIGNAL ;
- apart ( u_second Y ) ( u_third A ) + USE SIGNAL ;
END NETS

END DESIGN
