VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 160000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3623 BY 1 STEP 54 0 ;
ROW ROW_575 asap7sc7p5t 2160 157410 FS DO 3623 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
- u_bank_0_west fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
- u_bank_0_east fakeram_256x128 + FIXED ( 30888 2160 ) N ;
- u_bank_1_west fakeram_256x128 + FIXED ( 52164 2160 ) FN ;
- u_bank_1_east fakeram_256x128 + FIXED ( 80892 2160 ) N ;
- u_bank_2_west fakeram_256x128 + FIXED ( 102168 2160 ) N ;
- u_bank_2_east fakeram_256x128 + FIXED ( 130896 2160 ) N ;
- u_bank_3_west fakeram_256x128 + FIXED ( 152172 2160 ) FN ;
- u_bank_3_east fakeram_256x128 + FIXED ( 180900 2160 ) N ;
- u_descriptor fakeram7_64x256 + FIXED ( 30000 90720 ) N ;
- u_pointer_tail fakeregfile_128x64 + FIXED ( 80000 90720 ) FN ;
- u_pointer_head fakeregfile_128x64 + FIXED ( 100000 90720 ) N ;
- u_link fakeram7_256x32 + FIXED ( 150000 90720 ) FN ;
- stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 49000 40000 ) N ;
- plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 150000 ) N ;
- scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 101080 150000 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 100000 160000 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 101000 160000 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 0 80000 ) E ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( scan_flop CLK ) ( plain_flop CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_flop SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
