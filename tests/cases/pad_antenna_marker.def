VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pad_antenna_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
COMPONENTS 2 ;
    - u_pad_out sg13g2_IOPadOut30mA + FIXED ( 0 200000 ) E ;
    - u_pad_in sg13g2_IOPadIn + FIXED ( 200000 0 ) N ;
END COMPONENTS
END DESIGN
