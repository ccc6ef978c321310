set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

# the ECO's cells and nets highlighted, around the entitlement check
foreach pattern $::env(PICTURE_CELLS) {
    gui::select Inst $pattern "" 1 0
}
foreach pattern $::env(PICTURE_NETS) {
    gui::select Net $pattern "" 1 1
}
save_image -area $::env(PICTURE_AREA) -resolution 0.02 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
exit
