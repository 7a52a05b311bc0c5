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
      + ROUTED M8 1800 + SHAPE STRIPE ( 0 10644 ) ( 24840 10644 )
      NEW M6 0 + SHAPE STRIPE ( 1364 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 1876 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2388 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2900 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3412 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3924 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4436 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4948 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5460 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5972 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6484 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6996 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 7508 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8020 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8532 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9044 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9556 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10068 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10580 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11092 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11604 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12116 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12628 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13140 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13652 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14164 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14676 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15188 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15700 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16212 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16724 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17236 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17748 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18260 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18772 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19284 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19796 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20308 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20820 10644 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 21332 10644 ) via6_7_19440_288_1_1_512_512
      NEW M7 0 + SHAPE STRIPE ( 1364 10644 ) via7_8_19440_288_1_1_512_512 DO 40 BY 1 STEP 512 0
      NEW M8 1800 + SHAPE STRIPE ( 0 19596 ) ( 24840 19596 )
      NEW M6 0 + SHAPE STRIPE ( 1364 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 1876 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2388 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2900 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3412 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3924 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4436 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4948 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5460 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5972 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6484 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6996 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 7508 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8020 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8532 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9044 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9556 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10068 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10580 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11092 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11604 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12116 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12628 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13140 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13652 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14164 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14676 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15188 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15700 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16212 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16724 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17236 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17748 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18260 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18772 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19284 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19796 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20308 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20820 19596 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 21332 19596 ) via6_7_19440_288_1_1_512_512
      NEW M7 0 + SHAPE STRIPE ( 1364 19596 ) via7_8_19440_288_1_1_512_512 DO 40 BY 1 STEP 512 0 ;
    - VSS ( u_slice_0 VSS ) ( u_slice_4 VSS ) + USE GROUND
      + ROUTED M8 1800 + SHAPE STRIPE ( 0 4860 ) ( 24840 4860 )
      NEW M6 0 + SHAPE STRIPE ( 1364 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 1876 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2388 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2900 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3412 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3924 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4436 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4948 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5460 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5972 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6484 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6996 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 7508 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8020 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8532 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9044 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9556 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10068 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10580 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11092 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11604 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12116 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12628 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13140 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13652 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14164 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14676 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15188 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15700 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16212 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16724 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17236 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17748 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18260 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18772 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19284 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19796 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20308 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20820 4860 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 21332 4860 ) via6_7_19440_288_1_1_512_512
      NEW M7 0 + SHAPE STRIPE ( 1364 4860 ) via7_8_19440_288_1_1_512_512 DO 40 BY 1 STEP 512 0
      NEW M8 1800 + SHAPE STRIPE ( 0 19980 ) ( 24840 19980 )
      NEW M6 0 + SHAPE STRIPE ( 1364 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 1876 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2388 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 2900 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3412 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 3924 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4436 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 4948 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5460 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 5972 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6484 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 6996 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 7508 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8020 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 8532 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9044 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 9556 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10068 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 10580 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11092 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 11604 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12116 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 12628 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13140 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 13652 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14164 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 14676 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15188 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 15700 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16212 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 16724 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17236 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 17748 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18260 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 18772 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19284 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 19796 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20308 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 20820 19980 ) via6_7_19440_288_1_1_512_512
      NEW M6 0 + SHAPE STRIPE ( 21332 19980 ) via6_7_19440_288_1_1_512_512
      NEW M7 0 + SHAPE STRIPE ( 1364 19980 ) via7_8_19440_288_1_1_512_512 DO 40 BY 1 STEP 512 0 ;
END SPECIALNETS
END DESIGN
