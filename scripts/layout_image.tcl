# ---------------------------------------------------------------------------
# layout_image.tcl  Picture of a placed or routed DEF
# ---------------------------------------------------------------------------

set kit $::env(FLOW_HOME)/platforms/asap7

# Views
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# Picture
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PNG)
exit
