# ---------------------------------------------------------------------------
# gadulka_cse.toml : sign-off configuration of the block
# ---------------------------------------------------------------------------

include = "signoff/gadulka_cse.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/gadulka_cse.synth.v"
def   = "build/flow/gadulka_cse.final.def"
gds   = "build/flow/gadulka_cse.final.gds"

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
# Port budgets of the project
# ---------------------------------------------------------------------------

# The scan ports exist in the functional mode too, where check_setup wants
# them constrained. They get the shift mode's share of their clock's period.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]
