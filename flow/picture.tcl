# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a placed or routed level
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Supply nets and pin markers are left out, so that cells and macros show
save_image -width $::env(WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE)
