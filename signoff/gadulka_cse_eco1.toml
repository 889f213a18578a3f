# ---------------------------------------------------------------------------
# gadulka_cse_eco1.toml : sign-off configuration of ECO 1, 1.0 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/gadulka_cse.limits.toml", "signoff/gadulka_cse.power.toml"]
design  = "designs/gadulka_cse_eco1.json"

# Release 2.1 is release 2.0's layout with ECO 1. The patched RTL's
# synthesis and the ECO layout are built in build/eco1, from the base
# layout in build/flow.
[vars]
layout    = "build/eco1/layout"
synthesis = "build/eco1/synth"
base      = "build/flow"

[files]
synth = "$synthesis/gadulka_cse.synth.v"
def   = "$layout/gadulka_cse.final.def"
gds   = "$layout/gadulka_cse.final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gadulka_cse.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gadulka_cse.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The ECO's abstracts, built from the ECO layout, in a folder apart from
# release 2.0's views.
[[rebuilt]]
committed = "eco/eco1/views/*.lef"
built     = "build/eco1/handoff/*.lef"

[[rebuilt]]
committed = "eco/eco1/views/*.lib"
built     = "build/eco1/handoff/*.lib"

# ---------------------------------------------------------------------------
# Port budgets of the project
# ---------------------------------------------------------------------------

# The scan ports exist in the functional mode too, where check_setup wants
# them constrained. They get the shift mode's share of their clock's period.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and the 16 chains are stitched after global placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "SEQ and NONSEQ are alike to this slave, so only htrans[1] is decoded"

[[allow]]
what   = "unread_input"
names  = ["hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has bits 31 to 24, which read 0 and ignore writes"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1"]
reason = "asynchronous core reset pin into a two-flop synchronizer, then the registered reset tree"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_request", "u_cdc.config_ack", "u_cdc.core_valid", "u_cdc.status_request", "u_cdc.status_ack"]
reason = "four-phase request and acknowledge of both bundles, and the level that asks for a resend, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_hold"]
to     = ["u_cdc.pending_set"]
reason = "configuration bundle held without change while its request is open; loaded on the core side when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_hold"]
reason = "status bundle held without change while its request is open; taken on the fabric side when the synchronized request rises"

# ---------------------------------------------------------------------------
# Metal-only change
# ---------------------------------------------------------------------------

[frozen]
start  = "$base/gadulka_cse.final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 1 is built from spare cells and new wiring on M1 to M4 of release 2.0's layout"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The patch's own nets: spare inputs and outputs, their ties, the nets that
# gained a branch and the register inputs that moved (build/eco1/patch)
[[goal]]
figure = "nets_rerouted"
max    = 94
