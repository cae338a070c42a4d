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

# Cells and macros, without the grid and the signal wires
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    $png_file
