# ---------------------------------------------------------------------------
# layout_image.tcl : small PNG of a layout from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros, pins and signal wires; the supply grid would hide them.
set options {
    {Nets/Power          false}
    {Nets/Ground         false}
    {Misc/Instances/Pins false}
    {{Heat Maps/Placement Density} true}
}
set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -width 800 {*}$arguments $::env(LAYOUT_IMAGE)
