# ============================================================================
# floorplan_moved.def : floorplan_bad.def with its macro 5.4 um east
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slope_t1 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1071 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 47790 FS DO 1071 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_packer.u_fifo_lo.u_macro fakeram_256x64 + FIRM ( 47280 1080 ) FN ;
    - scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 40500 10000 ) N ;
    - scan_out_buffer BUFx2_ASAP7_75t_L + PLACED ( 20000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - coef_valid + NET coef_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 30000 49958 ) N ;
    - strm_valid + NET strm_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M8 ( -42 -12 ) ( 42 12 ) + PLACED ( 59958 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 49958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12000 49958 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_flop SI ) + USE SIGNAL ;
    - scan_q ( scan_flop QN ) ( scan_out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
