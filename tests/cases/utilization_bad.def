VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tone_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 1 ;
- u_macro fakeregfile_128x64 + FIXED ( 5000 2000 ) N ;
END COMPONENTS
END DESIGN
