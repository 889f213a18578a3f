# ---------------------------------------------------------------------------
# port_buffers.tcl : port buffers moved next to their pins
# ---------------------------------------------------------------------------

# Global placement left some port buffers up to 40 um inside the block, on
# nets of up to 14 fF from the pin. The timing abstract lumps that wire on
# the buffer, and read lane 1's inputs 5 ps more optimistic for hold than
# flat timing of the routed block. Each buffer that alone loads or drives a
# port is moved 1 um inside its pin, and detailed placement legalizes it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set inset [expr {round(1.0 * $dbu)}]
set die   [$block getDieArea]

# An input that reaches its logic without a lone buffer or inverter gets a
# buffer, so that every input port keeps one. Clock ports feed their trees
# instead. The buffer is held from here on, so it is sized for the cone it
# drives: a BUFx2 added to fp_ready, whose buffer the placement repair had
# taken out, kept 35.6 ps and its weak edge through every later repair, and
# the drain's output buffer missed setup by 44 ps after the tree (run 96).
# Repair had sized the same port's buffer to BUFx6f on release 3.0's layout.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
        || [$bterm getName] in $clock_ports} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^(BUF|HB|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    if {![llength $iterms]} {
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name ${name}_port_buffer \
        -net_name ${name}_buffered
    incr added
}
puts "port_buffers: $added inputs given a buffer"

set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    # Repair at placement may have sized a port buffer to a delay cell, or
    # made it an inverter
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
    }

    # Inward from the edge that the pin lies on; the notch edges face out
    # of the L towards the notch.
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMin] <= [$die xMin]} {
        set x [expr {$x + $inset}]
    } elseif {[$pin yMin] <= [$die yMin]} {
        set y [expr {$y + $inset}]
    } elseif {[$pin xMax] - [$pin xMin] > [$pin yMax] - [$pin yMin]} {
        set x [expr {$x - $inset}]
    } else {
        set y [expr {$y - $inset}]
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]

    # Later repairs may otherwise take the buffer out and wire the port to
    # its logic. On run 44 the lone inverter of hresetn, which this step
    # then passed over, was taken out and the port drove four cells, which
    # sign-off's port buffer check failed (run 45).
    $inst setDoNotTouch 1
    incr moved
}
if {$moved == 0} {
    utl::error FLW 60 "no port buffer found to move"
}
puts "port_buffers: $moved buffers moved next to their pins"

# ---------------------------------------------------------------------------
# Output registers at their pins
# ---------------------------------------------------------------------------

# At 0.8 ns the egress and force pipeline outputs have 220 ps and 270 ps
# inside the block from the clock. Global placement leaves their registers
# between the pin and the register's own fan-in, tens of um from the pin,
# so each register that alone drives an output's buffer, directly or
# through inverters of its own (scan flops have only QN), is moved beside
# the buffer with those inverters, and its fan-in wire, which has the rest
# of the cycle, grows instead.
proc lone_driver {inst} {
    set input_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            if {$input_net ne ""} {
                return ""
            }
            set input_net [$iterm getNet]
        }
    }
    if {$input_net eq "" || $input_net eq "NULL"} {
        return ""
    }

    # A scan input of the next flop in its chain does not count as a load.
    set loads 0
    foreach iterm [$input_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            incr loads
        }
    }
    if {$loads != 1} {
        return ""
    }
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set strong_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$strong_buffer eq "NULL"} {
    utl::error FLW 61 "BUFx4f_ASAP7_75t_L is not in the libraries"
}
set registers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"
        || ![regexp {^(eg_|fp_|in_ready)} [$bterm getName]]} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        continue
    }
    set chain {}
    set driver [lone_driver $buffer]
    while {$driver ne "" && [regexp {^INV} [[$driver getMaster] getName]] && [llength $chain] < 2} {
        lappend chain $driver
        set driver [lone_driver $driver]
    }
    if {$driver eq ""} {
        continue
    }
    set master [$driver getMaster]
    if {![$master isSequential] || [$master isBlock] || [$driver isFixed]} {
        continue
    }
    # The port buffer is kept from repairs, so it is sized here for the
    # 10 fF of the port's load.
    $buffer setDoNotTouch 0
    $buffer swapMaster $strong_buffer
    $buffer setDoNotTouch 1
    lassign [$buffer getLocation] x y
    foreach inst [concat $chain [list $driver]] {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    }
    incr registers
}
puts "port_buffers: $registers output registers moved beside their port buffers"
