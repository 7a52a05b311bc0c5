VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 846000 390000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2000 N DO 15000 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_slice_0 voq_slice + FIXED ( 2000 2000 ) N ;
- u_slice_1 voq_slice + FIXED ( 216000 2000 ) N ;
- u_slice_2 voq_slice + FIXED ( 430000 2000 ) N ;
- u_slice_3 voq_slice + FIXED ( 644000 2000 ) N ;
- u_slice_4 voq_slice + FIXED ( 2000 218000 ) FS ;
- u_slice_5 voq_slice + FIXED ( 216000 218000 ) FS ;
- u_slice_6 voq_slice + FIXED ( 430000 218000 ) FS ;
- u_slice_7 voq_slice + FIXED ( 644000 225000 ) FS ;
- stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 100000 385000 ) N ;
END COMPONENTS
PINS 2 ;
- ing0_valid + NET ing0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 0 190000 ) E ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 0 388000 ) E ;
END PINS
NETS 2 ;
- ing0_valid ( PIN ing0_valid ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
END NETS
END DESIGN
