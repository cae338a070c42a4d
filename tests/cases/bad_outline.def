# ----------------------------------------------------------------------------
# bad_outline.def : outline and columns breaking the floorplan plan
# ----------------------------------------------------------------------------
# The die is 240.000 x 134.190 um (32,206 um2, wider than 220 um, 1.79 to 1), bank 1 stands 4 um off bank
# 0's pin edge, u_rate_ram_2 sits 0.5 um under u_bucket_ram_2, bank 3 ends
# 2 um under the core's north edge, port_ready[0] enters the east edge below
# the east columns, the rows have no taps, and there is no grid, chain or
# recorded sizing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reelfoot_hqs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 134190 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 3664 BY 1 STEP 54 0 ;
ROW ROW_488 asap7sc7p5t 1080 132840 N DO 3664 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_bucket_ram_0.u_macro fakeram_256x64 + FIXED ( 1080 87120 ) FN ;
    - u_bucket_ram_1.u_macro fakeram_256x64 + FIXED ( 21800 87120 ) FN ;
    - u_bucket_ram_2.u_macro fakeram_256x64 + FIXED ( 199480 86612 ) N ;
    - u_bucket_ram_3.u_macro fakeram_256x64 + FIXED ( 222216 89120 ) N ;
    - u_class_level_rf.u_macro fakeregfile_64x64 + FIXED ( 91140 1104 ) N ;
    - u_class_rate_rf.u_macro fakeregfile_64x64 + FIXED ( 100500 1104 ) FN ;
    - u_rate_ram_0.u_macro fakeram_256x64 + FIXED ( 1080 44112 ) FN ;
    - u_rate_ram_1.u_macro fakeram_256x64 + FIXED ( 21800 44112 ) FN ;
    - u_rate_ram_2.u_macro fakeram_256x64 + FIXED ( 199480 44112 ) N ;
    - u_rate_ram_3.u_macro fakeram_256x64 + FIXED ( 222216 46112 ) N ;
    - u_weight_ram_0.u_macro fakeram7_256x32 + FIXED ( 1080 1104 ) FN ;
    - u_weight_ram_1.u_macro fakeram7_256x32 + FIXED ( 21800 1104 ) FN ;
    - u_weight_ram_2.u_macro fakeram7_256x32 + FIXED ( 207840 1104 ) N ;
    - u_weight_ram_3.u_macro fakeram7_256x32 + FIXED ( 230576 3104 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100000 134148 ) N ;
    - csr_req + NET csr_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 110004 42 ) N ;
    - gnt_valid + NET gnt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 95004 134148 ) N ;
    - port_ready[0] + NET port_ready[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 239958 60000 ) N ;
    - qm_valid + NET qm_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90012 134148 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 115008 42 ) N ;
END PINS
END DESIGN
