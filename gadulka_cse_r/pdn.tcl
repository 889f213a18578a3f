# ---------------------------------------------------------------------------
# pdn.tcl : rails, M5/M6 straps and M8/M9 mesh on the rectangle
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The block is fed from above at the tile's bumps, so its pins are the M9
# straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 at the platform's pitch. They run over the macros too, where
# the macro grids below join them to the macros' M4 pins. M5 straps of
# 0.216 um lowered the drop by less than 0.1 point and cost 1,000 buffers
# and 6 ps of hold after routing, so M5 stays at 0.12 um.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 and M9 carry power only. Each rail has a bump every 50 um. The tile
# plan puts a column of each rail within 25 um of the east edge, where the
# input registers, the quantizer lanes and the counter file draw the most
# current: VDD at x = W - 24.5 - 50i and VSS at x = W - 9.5 - 50i, rows
# at y = 12.5 + 50j for VDD and 37.5 + 50j for VSS. M8 straps are 2.0 um,
# a pair every 12.5 um, as on the L.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 3.125

# Each pad lands on three 2.0 um straps of its rail, 5 um apart and
# centred under it, as on the L. With the two rails' columns 15 um apart,
# the other rail's straps stay 1 um clear of each pad and 3 um clear of
# its straps. An offset is the strap's centre.
set width [[odb::dbDoubleProperty_find [ord::get_db_block] outline_width] getValue]
foreach shift {-5.0 0.0 5.0} {
    set offset [expr {fmod($width - 24.5 + $shift, 50.0)}]
    add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 13.0 -pitch 50.0 -offset [format %.3f $offset]
}

# M6 and M8 both run horizontally, so without straps between them the
# mesh met the lower grid only where an M8 strap lay over an M6 strap: 4
# via arrays on VDD and 2 on VSS over the whole block, which read a drop
# of 9.3% on VDD and 15.5% on VSS. Vertical M7 straps of 0.544 um, a pair
# every 5.4 um, join each M6 strap to each M8 strap they cross.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 and V7 arrays stand 34 nm apart where the rules want 45, and
# default V8 arrays break the GDS check, so all three get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# The SRAM supply pins are M4 rails across each macro; the core's M5
# straps cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
