# ----------------------------------------------------------------------------
# layout_picture.tcl : PNG of a layout checkpoint
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(PICTURE_DEF)
set png_file     $::env(PICTURE_PNG)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef [glob $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_*.lef]
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

# Cells and macros without the grid. A routed layout shows its signal and
# clock wires too.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list Nets/Signal $wires] \
    -display_option [list Nets/Clock $wires] \
    -display_option {Misc/Instances/Names false} \
    $png_file
