# ---------------------------------------------------------------------------
# check_link.tcl : netlist linked against the LEF and Liberty views
# ---------------------------------------------------------------------------

if {[catch {

foreach name {LINK_LEFS LINK_LIBS LINK_NETLIST LINK_TOP LINK_BLOCK_LEF LINK_BLOCK_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set inputs [concat $::env(LINK_LEFS) $::env(LINK_LIBS) $::env(LINK_NETLIST) $::env(LINK_BLOCK_LEF) \
                   $::env(LINK_BLOCK_LIBS)]
foreach file $inputs {
    if {![file readable $file]} {
        error "missing input $file"
    }
}
set top $::env(LINK_TOP)

# Kit views and the block's own
foreach lef [concat $::env(LINK_LEFS) $::env(LINK_BLOCK_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(LINK_LIBS) $::env(LINK_BLOCK_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(LINK_NETLIST)
if {[catch {link_design $top} reason]} {
    error "$::env(LINK_NETLIST) does not link against the views ($reason)"
}

set errors {}

# Every cell has a LEF master and a Liberty cell
set db [ord::get_db]
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set instances 0
foreach cell [get_cells *] {
    incr instances
    set master [get_property $cell ref_name]
    if {[$db findMaster $master] eq "NULL"} {
        lappend errors "[get_full_name $cell]: no LEF master $master"
    }
    if {[get_property $cell liberty_cell] eq ""} {
        lappend errors "[get_full_name $cell]: no Liberty cell $master"
    }
}
if {$instances == 0} {
    error "$top has no cells"
}

# The block's ports against its LEF pins and each Liberty abstract
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set lef_pins {}
set block_master [$db findMaster $top]
if {$block_master eq "NULL"} {
    error "$::env(LINK_BLOCK_LEF) has no macro $top"
}
foreach term [$block_master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$term getName]
    }
}
if {[lsort $lef_pins] ne $ports} {
    lappend errors "the LEF's signal pins differ from the ports of $top"
}
foreach lib_cell [get_lib_cells */$top] {
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects $lib_cell] {
        lappend lib_pins [get_property $pin name]
    }
    # A bus is listed by its name as well as by its bits.
    set lib_bits {}
    foreach name $lib_pins {
        if {[lsearch -glob $lib_pins "$name\\\[*"] < 0} {
            lappend lib_bits $name
        }
    }
    if {[lsort -unique $lib_bits] ne $ports} {
        lappend errors "the pins of [get_full_name $lib_cell] differ from the ports of $top"
    }
}
if {[llength [get_lib_cells */$top]] != [llength $::env(LINK_BLOCK_LIBS)]} {
    lappend errors "not every Liberty abstract has a cell $top"
}

foreach error [lrange $errors 0 19] {
    puts "check_link: $error"
}
if {[llength $errors]} {
    error "[llength $errors] link errors in $::env(LINK_NETLIST)"
}
puts "check_link: PASS $instances cells of [dict size $masters] masters, [llength $ports] ports\
      against the LEF and [llength $::env(LINK_BLOCK_LIBS)] Liberty abstracts"

} message]} {
    puts "check_link: FAIL $message"
    exit 1
}
