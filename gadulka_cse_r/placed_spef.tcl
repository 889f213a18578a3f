# ---------------------------------------------------------------------------
# placed_spef.tcl : placement parasitics for the drop estimate
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
