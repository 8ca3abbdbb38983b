# Slice floorplan with a lane pair that does not face across its channel, a pin off the pin edge and an uncut row under the lane SRAMs
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN korora_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 106000 160000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1942 BY 1 STEP 54 0 ;
ROW ROW_585 asap7sc7p5t 540 158490 FS DO 1942 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
- lane_0 fakeram7_256x32 + FIXED ( 540 116640 ) N ;
- lane_1 fakeram7_256x32 + FIXED ( 18360 116640 ) N ;
- lane_2 fakeram7_256x32 + FIXED ( 26784 116640 ) FN ;
- lane_3 fakeram7_256x32 + FIXED ( 44604 116640 ) N ;
- lane_4 fakeram7_256x32 + FIXED ( 52974 116640 ) FN ;
- lane_5 fakeram7_256x32 + FIXED ( 70794 116640 ) N ;
- lane_6 fakeram7_256x32 + FIXED ( 79218 116640 ) FN ;
- lane_7 fakeram7_256x32 + FIXED ( 97038 116640 ) N ;
- staging_0 fakeram_256x64 + FIXED ( 540 32400 ) S ;
- staging_1 fakeram_256x64 + FIXED ( 44604 32400 ) FS ;
- staging_2 fakeram_256x64 + FIXED ( 88668 32400 ) FS ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M3 ( -9 -90 ) ( 9 90 ) + FIXED ( 53001 90 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -90 -12 ) ( 90 12 ) + FIXED ( 90 80016 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ;
- in_valid ( PIN in_valid ) ;
END NETS
END DESIGN
