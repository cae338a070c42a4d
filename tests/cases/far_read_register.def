# ----------------------------------------------------------------------------
# far_read_register.def : a read register far from its macro's pin edge
# ----------------------------------------------------------------------------
# u_bucket_ram_1.u_macro is mirrored, so its pins are on its east edge at
# x = 40.720 um. Register bucket_q[64] stands 1.0 um east of that edge and
# bucket_q[65] 40.3 um east of it, against the planned 20 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reelfoot_hqs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 189108 134190 ) ;
COMPONENTS 3 ;
    - u_bucket_ram_1.u_macro fakeram_256x64 + FIXED ( 24000 87120 ) FN ;
    - u_sub_pipe.bucket_q\[64\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 41720 100440 ) N ;
    - u_sub_pipe.bucket_q\[65\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 81000 100710 ) FS ;
END COMPONENTS
NETS 2 ;
    - bucket_read_data_64 ( u_bucket_ram_1.u_macro rd_out[0] ) ( u_sub_pipe.bucket_q\[64\]$_DFF_P_ D ) + USE SIGNAL ;
    - bucket_read_data_65 ( u_bucket_ram_1.u_macro rd_out[1] ) ( u_sub_pipe.bucket_q\[65\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
