# ---------------------------------------------------------------------------
# tools.mk : synthesis, layout, simulation and equivalence commands
# ---------------------------------------------------------------------------

# THREADS: worker threads of every tool
# SYNTH, SYNTH_SCRIPT, SYNTH_REF, PNR_EXE, PNR: synthesis and layout
# SIM, SIM_VERILATE, EQUIV, EQUIV_JOB: simulation and equivalence

THREADS       ?= 4
TOOLS_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_BIN     ?= gatesyn
SYNTH         =  env THREADS=$(THREADS) $(SYNTH_BIN)
SYNTH_SCRIPT  := $(TOOLS_DIR)/synth.tcl
SYNTH_REF     =  $(SYNTH_BIN) ref --threads $(THREADS)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

# The flow takes PNR_EXE as its OPENROAD_EXE, and NUM_CORES as threads.
# The tree builder trades skew for slack unless -max_skew bounds it; 30 ps
# is the skew that the kit's placement margin allows for.
PNR_EXE       ?= /usr/local/bin/laypnr
PNR_CTS_ARGS  ?= -max_skew 30
PNR_FLOW_VARS =  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) PNR_CTS_ARGS="$(PNR_CTS_ARGS)"
PNR           =  $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

SIM_BIN       ?= poppy
SIM           =  $(SIM_BIN) sim --threads $(THREADS)
SIM_VERILATE  =  $(SIM_BIN) verilate -j $(THREADS)
SIM_FOUR_STATE = $(SIM) -nospecify --seed 1 --top

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQUIV_BIN     ?= eqcheck
EQUIV         =  $(EQUIV_BIN)
EQUIV_JOB     := $(TOOLS_DIR)/equiv.yaml.in

# $(call equiv_job,TEMPLATE,OUT,TOP,REFERENCE,NETLIST,STAGES,LIBERTY)
equiv_job = sed -e 's|@TOP@|$(3)|g' -e 's|@REFERENCE@|$(4)|g' -e 's|@NETLIST@|$(5)|g' \
                -e 's|@STAGES@|$(6)|g' -e 's|@LIBERTY@|$(7)|g' -e 's|@THREADS@|$(THREADS)|g' $(1) > $(2)
