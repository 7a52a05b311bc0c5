VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 840000 380000 ) ;
COMPONENTS 8 ;
- u_slice_0 voq_slice + FIXED ( 2000 2000 ) N ;
- u_slice_1 voq_slice + FIXED ( 214000 2000 ) N ;
- u_slice_2 voq_slice + FIXED ( 426000 2000 ) N ;
- u_slice_3 voq_slice + FIXED ( 638000 2000 ) N ;
- u_slice_4 voq_slice + FIXED ( 2000 218000 ) FS ;
- u_slice_5 voq_slice + FIXED ( 214000 218000 ) FS ;
- u_slice_6 voq_slice + FIXED ( 426000 218000 ) FS ;
- u_slice_7 voq_slice + FIXED ( 638000 218000 ) FS ;
END COMPONENTS
PINS 3 ;
- ing0_valid + NET ing0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 0 190144 ) E ;
- egr0_valid + NET egr0_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 840000 190000 ) W ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 100 ) + PLACED ( 420000 0 ) N ;
END PINS
NETS 3 ;
- ing0_valid ( PIN ing0_valid ) ;
- egr0_valid ( PIN egr0_valid ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
END NETS
END DESIGN
