# ==============================================================================
# picture.tcl    Picture of the placed or routed slice
# ==============================================================================

# JHD_PICTURE_STAGE names the DEF (3_place or 6_final) and the picture.
set platform $::env(FLOW_HOME)/platforms/asap7
set stage 3_place
if {[info exists ::env(JHD_PICTURE_STAGE)]} {
    set stage $::env(JHD_PICTURE_STAGE)
}
set picture [dict get {3_place jhd_slice_placed.png 6_final jhd_slice_routed.png} $stage]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$memory.lef
}
read_def $stage.def

# View without supply straps and rails. Display controls work here only as
# options of save_image, since the picture is drawn without a window.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $picture
