# ---------------------------------------------------------------------------
# sram_duty.mk : SRAM access duty of the workload run
# ---------------------------------------------------------------------------

SRAM_DUTY_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SRAM_DUTY_PYTHON  ?= $(or $(PYTHON),python3)

# RTL folder of the run, with the file names of design.json
SRAM_DUTY_RTL     ?= rtl
SRAM_DUTY_OUT     ?= build/sram_duty
SRAM_DUTY_PERIODS := 1.0 0.8

SRAM_DUTY_DESIGN  = $(shell $(SRAM_DUTY_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_DUTY_BENCH   = $(shell $(SRAM_DUTY_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SRAM_DUTY_ARGS    = $(shell $(SRAM_DUTY_PYTHON) -c "import json; print([p for p in json.load(open('design.json'))['bench']['plusargs'] if 'test=workload' in p][0])")
# Macro and clock gate models of direct bench runs
SRAM_DUTY_MODELS  = tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/icg_cell.v
SRAM_DUTY_FILES   = $(SRAM_DUTY_MODELS) $(patsubst rtl/%,$(SRAM_DUTY_RTL)/%,$(SRAM_DUTY_DESIGN)) \
                    $(SRAM_DUTY_BENCH) $(SRAM_DUTY_SOURCE)/sram_duty_probe.sv

SRAM_DUTY_LIBERTY ?= $(or $(KIT_MACRO_LIB_DIR),$(FLOW_HOME)/platforms/asap7/lib/NLDM)
SRAM_DUTY_SHIFT   ?= constraints/gadulka_cse.shift.sdc

# Released block power and 10% target of each product and grade (mW)
SRAM_DUTY_TARGETS := L:1.0:72.07:64.86 L:0.8:89.60:80.64 R:1.0:72.77:65.49 R:0.8:90.47:81.42

.PHONY: sram-duty sram-duty-case

# ---------------------------------------------------------------------------
# Probe runs
# ---------------------------------------------------------------------------

# The sign-off appends +period_ns to the workload's plusargs, and its power
# check has no window of its own, so the whole run is recorded.
$(SRAM_DUTY_OUT)/files.f: sram-duty-force
	@mkdir -p $(SRAM_DUTY_OUT)
	@for file in $(SRAM_DUTY_FILES); do test -f $$file || { echo "sram-duty: $$file not found"; exit 1; }; done
	@printf '%s\n' $(SRAM_DUTY_FILES) > $@

$(SRAM_DUTY_OUT)/workload_%.log: $(SRAM_DUTY_OUT)/files.f
	@test -n "$(SIM_FOUR_STATE)" || { echo "sram-duty: SIM_FOUR_STATE is not set"; exit 1; }
	$(SIM_FOUR_STATE) gadulka_cse_tb -f $< $(SRAM_DUTY_ARGS) +period_ns=$* > $@.new 2>&1 \
	    || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

.PHONY: sram-duty-force
sram-duty-force:

# ---------------------------------------------------------------------------
# Breakdown
# ---------------------------------------------------------------------------

SRAM_DUTY_LOGS = $(foreach period,$(SRAM_DUTY_PERIODS),$(SRAM_DUTY_OUT)/workload_$(period).log)

sram-duty: $(SRAM_DUTY_LOGS)
	$(SRAM_DUTY_PYTHON) $(SRAM_DUTY_SOURCE)/sram_duty.py \
	    $(foreach period,$(SRAM_DUTY_PERIODS),--run $(period)=$(SRAM_DUTY_OUT)/workload_$(period).log) \
	    --liberty-dir $(SRAM_DUTY_LIBERTY) --shift-sdc $(SRAM_DUTY_SHIFT) \
	    $(foreach target,$(SRAM_DUTY_TARGETS),--target $(target)) --out $(SRAM_DUTY_OUT)

# ---------------------------------------------------------------------------
# Failing cases
# ---------------------------------------------------------------------------

sram-duty-case: sram-duty
	PYTHON=$(SRAM_DUTY_PYTHON) tests/cases/sram_duty_bad_input.sh $(SRAM_DUTY_OUT)/workload_1.0.log \
	    $(SRAM_DUTY_LIBERTY) $(SRAM_DUTY_SHIFT) $(SRAM_DUTY_OUT)/cases
