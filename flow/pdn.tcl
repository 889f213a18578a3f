# ---------------------------------------------------------------------------
# pdn.tcl : rails, M5/M6 straps and M8/M9 mesh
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

# M8 and M9 carry power only. Each rail has a bump every 50 um, at
# x = 12.5 + 50i for VDD and x = 37.5 + 50i for VSS.
# M8 carries the current from the bumps' M9 straps across to the M7
# straps. At 1.6 um a pair every 25 um, the logic at the inner corner and
# beside the FIFO, 25 to 30 um from the nearest bump, still dropped 3.4% on
# VDD and 3.5% on VSS, so M8 straps are 2.0 um (the widest M8 allowed),
# a pair every 12.5 um.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 3.125

# M9 is thin (about 0.36 ohm a square), and the straps under the pads
# carry each bump's current 25 to 30 um up and down to the logic between
# the bumps. Two 1.6 um straps under each pad left 3.4% of drop on VSS, and
# two more between the pads changed nothing. Each pad lands on three 2.0 um
# straps of its rail, 5 um apart and centred under it, 13 um clear of the
# other rail's straps. A single 12 um strap read the same drop but broke
# the deck's maximum M9 width of 2.0 um (M9.W.5). Straps at 2.5 um, which
# leave 0.5 um between them, are not built by the grid generator.
foreach offset {7.5 12.5 17.5} {
    add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset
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
