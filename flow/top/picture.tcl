foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, banks and signal wiring
save_image -width 3000 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)

# hub and the west half of the spine
save_image -area {0 120 240 240} -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    [file rootname $::env(PICTURE_FILE)]_hub.png
