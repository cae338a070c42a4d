# ----------------------------------------------------------------------------
# bad_floorplan.def : floorplan breaking the bank column and pin plan
# ----------------------------------------------------------------------------
# Bank 1 is not mirrored, u_rate_ram_3 sits 1 um under u_bucket_ram_3, qm_valid
# is on the south edge, the rows have no taps, and there is no grid, chain or
# recorded sizing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reelfoot_hqs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 209412 140400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3838 BY 1 STEP 54 0 ;
ROW ROW_511 asap7sc7p5t 1080 139050 N DO 3838 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_bucket_ram_0.u_macro fakeram_256x64 + FIXED ( 1080 89136 ) FN ;
    - u_bucket_ram_1.u_macro fakeram_256x64 + FIXED ( 25800 89136 ) N ;
    - u_bucket_ram_2.u_macro fakeram_256x64 + FIXED ( 166892 89136 ) N ;
    - u_bucket_ram_3.u_macro fakeram_256x64 + FIXED ( 191612 89136 ) N ;
    - u_class_level_rf.u_macro fakeregfile_64x64 + FIXED ( 95346 1104 ) N ;
    - u_class_rate_rf.u_macro fakeregfile_64x64 + FIXED ( 105706 1104 ) N ;
    - u_rate_ram_0.u_macro fakeram_256x64 + FIXED ( 1080 45120 ) FN ;
    - u_rate_ram_1.u_macro fakeram_256x64 + FIXED ( 25800 45120 ) N ;
    - u_rate_ram_2.u_macro fakeram_256x64 + FIXED ( 166892 45120 ) N ;
    - u_rate_ram_3.u_macro fakeram_256x64 + FIXED ( 191612 46136 ) N ;
    - u_weight_ram_0.u_macro fakeram7_256x32 + FIXED ( 1080 1104 ) FN ;
    - u_weight_ram_1.u_macro fakeram7_256x32 + FIXED ( 25800 1104 ) N ;
    - u_weight_ram_2.u_macro fakeram7_256x32 + FIXED ( 175252 1104 ) N ;
    - u_weight_ram_3.u_macro fakeram7_256x32 + FIXED ( 199972 1104 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 109548 140358 ) N ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 133644 42 ) N ;
    - gnt_valid + NET gnt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 101292 140358 ) N ;
    - port_ready[0] + NET port_ready[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 209370 132396 ) N ;
    - qm_valid + NET qm_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99372 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 114156 42 ) N ;
END PINS
END DESIGN
