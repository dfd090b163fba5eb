VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 15120 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 280 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 280 BY 1 STEP 54 0 ;
TRACKS X 0 DO 420 STEP 36 LAYER M3 ;
TRACKS Y 3 DO 225 STEP 48 LAYER M4 ;
TRACKS X 0 DO 315 STEP 48 LAYER M5 ;
TRACKS Y 0 DO 168 STEP 64 LAYER M6 ;
TRACKS X 0 DO 236 STEP 64 LAYER M7 ;
COMPONENTS 2 ;
    - u_tag_pipe.u_tag_ram_w0.u_macro fakeram7_256x34 + FIXED ( 4000 1000 ) FN ;
    - u_ring_node.armed SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - cl_req_valid + NET cl_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 15108 5000 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 7000 12 ) N ;
END PINS
NETS 2 ;
    - cl_req_valid ( PIN cl_req_valid ) ( u_ring_node.armed D ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) + USE SIGNAL ;
END NETS
END DESIGN
