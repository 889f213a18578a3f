# ---------------------------------------------------------------------------
# config.mk : flow settings for gadulka_cse on asap7
# ---------------------------------------------------------------------------

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# ---------------------------------------------------------------------------
# Design and platform
# ---------------------------------------------------------------------------

export DESIGN_NAME     = gadulka_cse
export DESIGN_NICKNAME = gadulka_cse
export PLATFORM        = asap7

# Synthesis runs outside this flow, so the flow takes its netlist as given.
# flow.mk overrides both paths when it runs the flow on another netlist.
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

# The hook sets the L outline from the given sides or the netlist's area, and
# DIE_AREA and CORE_AREA before the floorplan is initialized.
export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export OUTLINE_UTILIZATION = 52

# Release 2.0's outline (45,083 um2 bounding box), which the tile plan holds
# from then on. The notch follows from the sides and the shares.
export OUTLINE_WIDTH       = 212.436
export OUTLINE_HEIGHT      = 212.220
export NOTCH_WIDTH_SHARE   = 0.3333
export NOTCH_HEIGHT_SHARE  = 0.4

# Flops become scan flops before any placement, so that the placer and
# repair see their final size.
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

# Macros are placed and fixed by the hook. The stock macro placer that runs
# after it finds nothing left to place.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL       = 12
export MACRO_PLACE_HALO    = 2 2

# Rows stop 2 um short of a macro, which leaves 8 um of rows in each 12 um
# channel for the buffers of the macro's pins.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins.tcl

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

# Each SRAM's clock gate is fixed beside the macro's clock pin before the
# timing-driven placement, which then places the enable logic around it.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/sram_gates.tcl

# Port buffers are put next to their pins before legalization
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/port_buffers.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Cells fill about a third of the free core. A density of 0.60 keeps the
# logic of each unit together without crowding the macro channels.
export PLACE_DENSITY = 0.60

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Groups of spare gates, a flop and its ties are added after global
# placement, where the cell density is known. The floorplan counts their
# area with the netlist's. The flops join the tree of SPARE_CLOCK.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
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
