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
