# ---------------------------------------------------------------------------
# config.mk : flow settings of Gadulka-CSE-R on asap7
# ---------------------------------------------------------------------------

R_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(R_DIR)/..)
FLOW_DIR := $(REPO_DIR)/flow

# ---------------------------------------------------------------------------
# Design and platform
# ---------------------------------------------------------------------------

export DESIGN_NAME     = gadulka_cse
export DESIGN_NICKNAME = gadulka_cse
export PLATFORM        = asap7

# The derivative is laid out from the L's synthesis. Its flow.mk
# passes the netlist and the constraints on the command line.
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/synth/gadulka_cse.synth.v
export SDC_FILE            ?= $(REPO_DIR)/constraints/gadulka_cse.func.sdc

# RVT and LVT come from synthesis, SLVT only from repair. The first one named
# gives the flops, the clock buffers, the taps and the fill.
export ASAP7_USE_VT = RVT LVT SLVT

export NUM_CORES = 8

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

# Liberty lists, LEFs and layer RC come from the kit set-up.
KIT_OUT ?= $(REPO_DIR)/build/kit/asap7
include $(KIT_OUT)/liberty.mk

MACRO_LEFS = $(KIT_MACRO_LEF_DIR)/fakeram_256x128.lef \
             $(KIT_MACRO_LEF_DIR)/fakeram7_64x256.lef
MACRO_LIBS = $(KIT_MACRO_LIB_DIR)/fakeram_256x128.lib \
             $(KIT_MACRO_LIB_DIR)/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The platform defaults to the fast corner. Both corners are loaded, so
# repair sees setup at SS and hold at FF. The macros have one typical view,
# which goes into both lists.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_SS_RVT) $(KIT_LIB_SS_LVT) $(KIT_LIB_SS_SLVT) $(MACRO_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_FF_RVT) $(KIT_LIB_FF_LVT) $(KIT_LIB_FF_SLVT) $(MACRO_LIBS)

# The kit's values replace the platform's fit, and they give M8 and M9 a
# resistance, without which the flow's drop analysis stops.
export LAYER_PARASITICS_FILE = $(KIT_OUT)/layer_rc.tcl

# Estimates on a global route take the kit's scaled layer capacitance,
# fitted to extraction on the nets of a routed block's worst paths.
export GLOBAL_ROUTE_RC_FILE = $(KIT_OUT)/global_route_rc.tcl

# Extraction in the flow sets the cut resistances that sign-off sets, which
# the extraction rules leave out.
export EXTRACT_RC_FILE = $(KIT_OUT)/extract_rc.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The rectangle keeps the L's bounding-box height, so that the block keeps
# the tile row's pitch, and takes the width that gives the starting
# utilization. The hook sets DIE_AREA and CORE_AREA before the floorplan
# is initialized.
export PRE_FLOORPLAN_TCL   = $(R_DIR)/floorplan.tcl
export OUTLINE_UTILIZATION = 52
export OUTLINE_HEIGHT      = 212.22

# Release 3.0's width (39,147 um2 with the height above), which the tile
# plan holds from then on.
export OUTLINE_WIDTH       = 184.464

# Flops become scan flops before any placement, so that the placer and
# repair see their final size.
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

# Macros are placed and fixed by the hook. The stock macro placer that runs
# after it finds nothing left to place.
export MACRO_PLACEMENT_TCL = $(R_DIR)/macros.tcl
export MACRO_CHANNEL       = 12
export MACRO_PLACE_HALO    = 2 2

# Rows stop 2 um short of a macro, which leaves 8 um of rows in each 12 um
# channel for the buffers of the macro's pins.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL      = $(R_DIR)/pdn.tcl
export POST_PDN_TCL = $(R_DIR)/pins.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# All pins are fixed by the floorplan, so the stock step without pins does
# nothing. Its hook runs a short placement of its own and stitches there.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16

# Register names of the two stages inside the synchronizer wrapper
export SYNC_FIRST_STAGE  = stage1
export SYNC_SECOND_STAGE = stage2

# Port buffers are put next to their pins before legalization
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The staging banks' capture registers feed the quantizer lanes, which
# draw them away from the banks' read pins. Before global placement each
# bank's capture registers get a region beside its read pins, removed again
# after global placement. The hook can also hold the write registers by
# their columns (write_even, write_odd), which only moved their wire onto
# the scatter unit's select stage (doc/derivative.rst, section 3.1).
export PRE_GLOBAL_PLACE_TCL = $(R_DIR)/stage_regions.tcl
export STAGE_REGIONS        = read_0 read_1 read_2 read_3
export STAGE_REGION_DENSITY = 0.50

# Cells fill about a third of the free core. A density of 0.60 keeps the
# logic of each unit together without crowding the macro channels.
export PLACE_DENSITY = 0.60

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Groups of spare gates, a flop and its ties are added after global
# placement, where the cell density is known. The floorplan counts their
# area with the netlist's. The flops join the tree of SPARE_CLOCK. The hook
# first removes the staging strips, then runs spare_cells.tcl.
export POST_GLOBAL_PLACE_TCL = $(R_DIR)/stage_regions_release.tcl
export SPARE_GROUPS          = 64
export SPARE_CLOCK           = clk
export SPARE_GROUP           = NAND2xp5_ASAP7_75t_R:2 NOR2xp67_ASAP7_75t_R:2 AOI22xp5_ASAP7_75t_R:1 \
                               OAI22xp5_ASAP7_75t_R:1 XOR2xp5_ASAP7_75t_R:1 INVx2_ASAP7_75t_R:2 \
                               BUFx4_ASAP7_75t_R:1 DFFHQNx1_ASAP7_75t_R:1 TIELOx1_ASAP7_75t_R:2

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# SRAM clock pins leave their nets before the tree and join its leaves
# after it, where the constraints are read again and timing is repaired.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# A BUFx12 tree in LVT. Clock wires are estimated on M4 and M5 by the kit's
# set_wire_rc -clock, not at the platform's 51 ohm/um. PNR_CTS_ARGS holds
# the engine's own bound on skew (tools/tools.mk).
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
                  -sink_clustering_enable -repair_clock_nets $(PNR_CTS_ARGS)

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# The ECO keeps 10 ps of hold in hand at FF when it repairs a violation.
# Setup and hold margins of the tree and global route stages come from the
# kit set-up and are given by route.mk for each stage. The repairs aim at
# the setup margin and no higher: the constraints already hold the
# specification's 5% derate and 30 ps of uncertainty, and 60 ps more cost
# 0.06 mW and no area (flow README, section 6).
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0
export SETUP_TARGET       = 0

# Power recovery after the ECO downsizes a cell only where every path
# through it keeps RECOVERY_SLACK at SS, and takes a cell back where an
# endpoint loses more than RECOVERY_LOSS, so that the stage margins still
# hold on the recovered layout (ps).
export RECOVERY_SLACK = 100
export RECOVERY_LOSS  = 5
