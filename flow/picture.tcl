# ----------------------------------------------------------------------
# picture.tcl    Layout picture of a placed or routed level
# ----------------------------------------------------------------------

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# Supply nets and pin markers are left out, so that cells and macros show.
# Of a routed layout only Metal2 and Metal3 are drawn, since the upper
# layers cover the whole core.
set options {
    {Nets/Power false} {Nets/Ground false} {Layers/Metal1 false}
    {Misc/Instances/Pins false} {Misc/Instances/Names false}
}
if {[info exists ::env(ROUTED)]} {
    lappend options {Layers/Metal4 false} {Layers/Metal5 false} {Layers/TopMetal1 false} {Layers/TopMetal2 false}
}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
if {[info exists ::env(AREA)]} {
    lappend arguments -area $::env(AREA)
}
save_image -width $::env(WIDTH) {*}$arguments $::env(PICTURE)
