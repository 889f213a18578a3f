# ---------------------------------------------------------------------------
# equiv.mk : equivalence of the netlists with the RTL
# ---------------------------------------------------------------------------

EQUIV_MAKE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

ifeq ($(origin EQUIV_JOB),undefined)
include $(EQUIV_MAKE_DIR)/tools.mk
endif
ifeq ($(origin KIT_FILES),undefined)
include $(EQUIV_MAKE_DIR)/../kit/kit.mk
endif

EQUIV_PYTHON  ?= $(or $(PYTHON),python3)
EQUIV_DESIGN  ?= design.json
EQUIV_TOP     ?= gadulka_cse
EQUIV_BUILD   ?= build/equiv
EQUIV_BUDGET  ?= 600

# Netlists, stages and the placed database
EQUIV_SYNTH   ?= build/synth/$(EQUIV_TOP).synth.v
EQUIV_STAGES  ?= $(dir $(EQUIV_SYNTH))stages
EQUIV_PLACED  ?= build/flow/results/asap7/$(EQUIV_TOP)/base/3_place.odb

# ---------------------------------------------------------------------------
# Design description
# ---------------------------------------------------------------------------

# RTL files, clocks, resets and macros come from the design description, and
# the reference keeps the RTL's parameter defaults.
EQUIV_READ    := $(EQUIV_PYTHON) -c "import json, sys; d = json.load(open('$(EQUIV_DESIGN)')); print(eval(sys.argv[1]))"
EQUIV_RTL     := $(shell $(EQUIV_READ) "' '.join(d['files'])")
EQUIV_MACROS  := $(shell $(EQUIV_READ) "' '.join(d['macros'])")
EQUIV_CLOCKS  := $(shell $(EQUIV_READ) "', '.join(c['port'] for c in d['clocks'])")
EQUIV_RESETS  := $(shell $(EQUIV_READ) "'{%s}' % ', '.join('%s: %d' % (r['port'], r['active'] == 'high') for r in [d['reset']] + d['more_resets'])")

EQUIV_LIBERTY  = $(KIT_LIB_SS_RVT) $(KIT_LIB_SS_LVT) $(KIT_LIB_SS_SLVT) \
                 $(foreach macro,$(EQUIV_MACROS),$(KIT_MACRO_LIB_DIR)/$(macro).lib)

equiv_empty :=
equiv_comma := ,
equiv_space := $(equiv_empty) $(equiv_empty)

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder. Each job runs in the real path of its folder, with the reference,
# netlist and stages in in/ below it.
equiv_dir = $(or $(realpath $(EQUIV_BUILD)),$(error equiv: no folder $(EQUIV_BUILD)))/$(1)

# $(call equiv_reference,JOB,OPTIONS)
define equiv_reference
	rm -rf $(call equiv_dir,$(1))
	mkdir -p $(call equiv_dir,$(1))/in
	@echo "equiv: $(1) reference from $(words $(EQUIV_RTL)) RTL files"
	@$(SYNTH_REF) --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(2) \
	    -o $(call equiv_dir,$(1))/in/ref.v --findings $(call equiv_dir,$(1))/in/findings.txt \
	    $(EQUIV_RTL) > $(call equiv_dir,$(1))/ref.log 2>&1 || { tail -20 $(call equiv_dir,$(1))/ref.log; exit 1; }
	cp -r $(EQUIV_STAGES) $(call equiv_dir,$(1))/in/stages
endef

# $(call equiv_check,JOB,CONSTANTS,EXIT,VERDICT) passes if eqcheck ends with
# exactly this exit and verdict. A time-out or an undecided proof (exit 2)
# never passes.
define equiv_check
	@$(call equiv_job,$(EQUIV_JOB),$(call equiv_dir,$(1))/job.yaml,$(EQUIV_TOP),in/ref.v,in/net.v,in/stages,$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(EQUIV_LIBERTY))))
	@sed -i -e 's|@CLOCKS@|$(EQUIV_CLOCKS)|' -e 's|@RESETS@|$(EQUIV_RESETS)|' \
	    -e 's|@CONSTANTS@|$(2)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' $(call equiv_dir,$(1))/job.yaml
	@cd $(call equiv_dir,$(1)) && start=$$(date +%s); \
	    timeout -k 30 $$(($(EQUIV_BUDGET) + 120)) $(EQUIV) --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; echo "equiv: $(1) exit $$status after $$(($$(date +%s) - start)) s"; \
	    grep -h 'Verdict:\|diagnosis: suspect' eqcheck.out | sed 's/^\[[^]]*\] \[info\] \[eqcheck\] //'; \
	    test $$status -eq $(3) && grep -q 'Verdict: $(4)' eqcheck.out || \
	    { echo "equiv: $(1) failed, $(4) expected, see $(call equiv_dir,$(1))/eqcheck.out"; exit 1; }
endef

# ---------------------------------------------------------------------------
# Placed netlist
# ---------------------------------------------------------------------------

# Scan outputs leave the placed design, since the reference ties them low
# and has them removed. Cells without a signal pin (well taps) carry no logic.
define EQUIV_PLACED_TCL
read_db $(EQUIV_PLACED)
set block [ord::get_db_block]
foreach bterm [$$block getBTerms] {
    if {[string match {scan_out*} [$$bterm getName]]} {
        odb::dbBTerm_destroy $$bterm
    }
}
foreach inst [$$block getInsts] {
    set signals [lsearch -all -inline -not -regexp [lmap term [[$$inst getMaster] getMTerms] {$$term getSigType}] {POWER|GROUND}]
    if {![llength $$signals]} {
        odb::dbInst_destroy $$inst
    }
}
write_verilog $(call equiv_dir,placed)/in/net.v
endef

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: equiv equiv-synth equiv-placed equiv-case
equiv: equiv-synth equiv-placed

# One job at a time, so that no more than THREADS threads run.
.NOTPARALLEL: equiv

$(EQUIV_BUILD):
	mkdir -p $@

# Synthesized netlist, scan outputs compared as tied low, scan_en free
equiv-synth: $(EQUIV_SYNTH) | $(EQUIV_BUILD) $(KIT_FILES)
	$(call equiv_reference,synth,)
	cp $(EQUIV_SYNTH) $(call equiv_dir,synth)/in/net.v
	$(call equiv_check,synth,,0,EQUIVALENT (exit 0))

# Placed netlist with scan stitched, in functional mode
equiv-placed: place | $(EQUIV_BUILD) $(KIT_FILES)
	$(call equiv_reference,placed,--remove-port scan_out)
	$(file >$(call equiv_dir,placed.tcl),$(EQUIV_PLACED_TCL))
	$(PNR) $(call equiv_dir,placed.tcl) > $(call equiv_dir,placed)/netlist.log 2>&1 || \
	    { tail -20 $(call equiv_dir,placed)/netlist.log; exit 1; }
	$(call equiv_check,placed,constants:    {scan_en: 0},0,EQUIVALENT (exit 0))

# The synthesis job must fail on a netlist with one gate turned into its
# dual, and name that gate.
equiv-case: $(EQUIV_SYNTH) | $(EQUIV_BUILD) $(KIT_FILES)
	$(call equiv_reference,case,)
	$(EQUIV_PYTHON) tests/cases/equiv_gate_swap.py $(EQUIV_SYNTH) $(call equiv_dir,case)/in/net.v \
	    > $(call equiv_dir,case)/swap.txt
	cat $(call equiv_dir,case)/swap.txt
	$(call equiv_check,case,,1,NOT-EQUIVALENT (exit 1))
	grep -q "suspect: $$(cut -d' ' -f2 $(call equiv_dir,case)/swap.txt) " $(call equiv_dir,case)/eqcheck.out
