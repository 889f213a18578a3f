# ---------------------------------------------------------------------------
# cells.tcl : cells, masters and connections of one stage database
# ---------------------------------------------------------------------------

# Runs in the layout engine, the only reader of the stage databases. Sizes
# are written in database units, and names as the database holds them.

proc fail {text} {
    puts stderr "power_cells: FAIL $text"
    exit 1
}

foreach name {POWER_ODB POWER_CELLS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(POWER_ODB)
if {![file readable $database]} {
    fail "missing input $database"
}
set nets_file [expr {[info exists ::env(POWER_NETS)] ? $::env(POWER_NETS) : ""}]

if {[catch {read_db $database} message]} {
    fail "$database does not load: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}

# ---------------------------------------------------------------------------
# Masters and instances
# ---------------------------------------------------------------------------

set channel [open $::env(POWER_CELLS).new w]
fconfigure $channel -buffersize 1000000
puts $channel [join [list database $database [$block getDbUnitsPerMicron]] \t]

set masters {}
set lines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $masters $master_name]} {
        dict set masters $master_name [list [$master getWidth] [$master getHeight] [$master getType]]
    }
    lappend lines [join [list inst [$inst getName] $master_name] \t]
}
dict for {master_name size} $masters {
    puts $channel [join [list master $master_name {*}$size] \t]
}
puts $channel [join $lines \n]
close $channel
file rename -force $::env(POWER_CELLS).new $::env(POWER_CELLS)
puts "power_cells: [llength $lines] instances of [dict size $masters] masters in $database"

# ---------------------------------------------------------------------------
# Connections
# ---------------------------------------------------------------------------

if {$nets_file eq ""} {
    exit 0
}
set channel [open $nets_file.new w]
fconfigure $channel -buffersize 1000000
set count 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        continue
    }
    puts $channel [join [list net [$net getName] $type] \t]
    foreach iterm [$net getITerms] {
        puts $channel [join [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]] \t]
    }
    foreach bterm [$net getBTerms] {
        puts $channel [join [list port [$bterm getName] [$bterm getIoType]] \t]
    }
    incr count
}
close $channel
file rename -force $nets_file.new $nets_file
puts "power_cells: $count signal and clock nets"
