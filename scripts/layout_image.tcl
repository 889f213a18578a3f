# ---------------------------------------------------------------------------
# layout_image.tcl : small PNG of a layout from its DEF
# ---------------------------------------------------------------------------

foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells, macros, pins and signal wires; the supply grid would hide them.
# The placed view adds the cell density, the routed view shows the wires.
set options {
    {Nets/Power          false}
    {Nets/Ground         false}
    {Misc/Instances/Pins false}
}
if {![info exists ::env(LAYOUT_VIEW)] || $::env(LAYOUT_VIEW) eq "placed"} {
    lappend options {{Heat Maps/Placement Density} true}
} elseif {$::env(LAYOUT_VIEW) ne "routed"} {
    error "layout_image: LAYOUT_VIEW must be placed or routed, not $::env(LAYOUT_VIEW)"
}

set arguments {}
foreach option $options {
    lappend arguments -display_option $option
}
save_image -width 800 {*}$arguments $::env(LAYOUT_IMAGE)
