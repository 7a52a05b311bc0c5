VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24840 25920 ) ;
VIAS 2 ;
    - via6_7_19440_288_1_1_512_512 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 480 480  + ENCLOSURE 11 0 0 11  ;
    - via7_8_19440_288_1_1_512_512 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 480 480  + ENCLOSURE 0 0 11 0  ;
END VIAS
COMPONENTS 2 ;
    - u_slice_0 voq_slice + FIXED ( 1080 1080 ) N ;
    - u_slice_4 voq_slice + FIXED ( 1080 12960 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( u_slice_0 VDD ) ( u_slice_4 VDD ) + USE POWER
      + ROUTED M8 1800 + SHAPE STRIPE ( 0 13344 ) ( 24840 13344 )
      NEW M6 0 + SHAPE STRIPE ( 1364 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 1876 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2388 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2900 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3412 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3924 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4436 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4948 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5460 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5972 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6484 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6996 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 7508 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8020 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8532 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9044 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9556 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10068 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10580 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11092 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11604 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12116 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12628 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13140 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13652 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14164 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14676 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15188 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15700 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16212 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16724 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17236 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17748 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18260 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18772 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19284 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19796 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20308 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20820 13344 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 21332 13344 ) via6_7_19440_288_1_1_512_512
      NEW M7 0 + SHAPE STRIPE ( 1364 13344 ) via7_8_19440_288_1_1_512_512 DO 40 BY 1 STEP 512 0
      NEW M8 1800 + SHAPE STRIPE ( 0 22296 ) ( 24840 22296 )
      NEW M6 0 + SHAPE STRIPE ( 1364 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 1876 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2388 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2900 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3412 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3924 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4436 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4948 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5460 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5972 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6484 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6996 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 7508 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8020 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8532 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9044 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9556 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10068 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10580 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11092 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11604 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12116 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12628 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13140 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13652 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14164 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14676 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15188 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15700 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16212 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16724 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17236 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17748 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18260 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18772 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19284 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19796 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20308 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20820 22296 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 21332 22296 ) via6_7_19440_288_1_1_512_512
      NEW M7 0 + SHAPE STRIPE ( 1364 22296 ) via7_8_19440_288_1_1_512_512 DO 40 BY 1 STEP 512 0 ;
    - VSS ( u_slice_0 VSS ) ( u_slice_4 VSS ) + USE GROUND
      + ROUTED M8 1800 + SHAPE STRIPE ( 0 7560 ) ( 24840 7560 )
      NEW M6 0 + SHAPE STRIPE ( 1364 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 1876 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2388 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2900 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3412 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3924 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4436 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4948 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5460 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5972 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6484 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6996 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 7508 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8020 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8532 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9044 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9556 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10068 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10580 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11092 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11604 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12116 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12628 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13140 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13652 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14164 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14676 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15188 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15700 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16212 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16724 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17236 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17748 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18260 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18772 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19284 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19796 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20308 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20820 7560 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 21332 7560 ) via6_7_19440_288_1_1_512_512
      NEW M7 0 + SHAPE STRIPE ( 1364 7560 ) via7_8_19440_288_1_1_512_512 DO 40 BY 1 STEP 512 0
      NEW M8 1800 + SHAPE STRIPE ( 0 22680 ) ( 24840 22680 )
      NEW M6 0 + SHAPE STRIPE ( 1364 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 1876 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2388 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2900 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3412 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3924 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4436 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4948 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5460 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5972 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6484 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6996 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 7508 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8020 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8532 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9044 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9556 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10068 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10580 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11092 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11604 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12116 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12628 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13140 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13652 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14164 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14676 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15188 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15700 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16212 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16724 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17236 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17748 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18260 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18772 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19284 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19796 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20308 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20820 22680 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 21332 22680 ) via6_7_19440_288_1_1_512_512
      NEW M7 0 + SHAPE STRIPE ( 1364 22680 ) via7_8_19440_288_1_1_512_512 DO 40 BY 1 STEP 512 0 ;
END SPECIALNETS
END DESIGN
