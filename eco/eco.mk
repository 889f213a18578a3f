# ---------------------------------------------------------------------------
# eco.mk : functional ECOs on the released layout
# ---------------------------------------------------------------------------

# An ECO keeps its patches in eco/NAME and builds in build/NAME. The
# released RTL, bench and model are copied there and patched, so that the
# base's sources, stamps and layout stay untouched.
ECO        ?= eco1
ECO_DIR    := eco/$(ECO)
ECO_BUILD  := build/$(ECO)
ECO_SRC    := $(ECO_BUILD)/src
ECO_TREES  := rtl model tb
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))

include tools/eco.mk
-include $(ECO_DIR)/settings.mk

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

ECO_SOURCE_INPUTS = $(ECO_PATCHES) $(shell find $(ECO_TREES) -type f | sort)
$(eval $(call content_stamp,$(ECO)_sources,$(ECO_SOURCE_INPUTS)))

$(ECO_SRC)/.patched: $(STAMPS)/$(ECO)_sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_TREES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.patched

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The synthesis script reads design.json from its working folder, so it
# runs in a folder of the ECO's own with a design file naming the patched
# copies. Its settings are the base's, so that unchanged logic maps alike.
ECO_DESIGN   ?= designs/gadulka_cse_$(ECO).json
ECO_SYNTH    := $(ECO_BUILD)/synth
ECO_NETLIST  := $(ECO_SYNTH)/$(TOP).synth.v
ECO_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

ECO_SYNTH_INPUTS = $(ECO_RTL_FILES) $(ECO_DESIGN) constraints/$(TOP).func.sdc constraints/grade.mk \
                   $(SYNTH_SCRIPT) tools/tools.mk $(KIT_FILES)
$(eval $(call content_stamp,$(ECO)_synth,$(ECO_SYNTH_INPUTS)))
$(STAMPS)/$(ECO)_synth.sha: | $(KIT_FILES) $(ECO_SRC)/.patched

$(ECO_NETLIST): $(STAMPS)/$(ECO)_synth.sha
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)/run
	$(PYTHON) -c "import json, os; d = json.load(open('$(ECO_DESIGN)')); \
	    d['files'] = [os.path.abspath(f) for f in d['files']]; d['inc'] = [os.path.abspath(f) for f in d['inc']]; \
	    json.dump(d, open('$(ECO_SYNTH)/run/design.json', 'w'), indent=2)"
	cd $(ECO_SYNTH)/run && CLK_PERIOD_PS=$(LAYOUT_PERIOD_PS) KIT_OUT=$(abspath build/kit/asap7) \
	    SYNTH_SDC=$(abspath constraints/$(TOP).func.sdc) SYNTH_OUT=$(abspath $(ECO_SYNTH)) \
	    $(SYNTH) $(abspath $(SYNTH_SCRIPT)) > $(abspath $(ECO_SYNTH))/$(TOP).synth.log 2>&1 \
	    || { tail -30 $(abspath $(ECO_SYNTH))/$(TOP).synth.log; exit 1; }
	cat $(ECO_SYNTH)/$(TOP).synth.counts.txt

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ---------------------------------------------------------------------------
# Base layout
# ---------------------------------------------------------------------------

# The ECO starts from the released layout, rebuilt from the committed files
# and held to the hash recorded at its release.
ECO_BASE_DEF := $(FLOW_BUILD)/gadulka_cse.final.def
ECO_BASE_ODB  = $(FLOW_RESULTS)/6_final.odb

.PHONY: eco-base
eco-base: layout
	@cd $(FLOW_REPO) && sha256sum -c $(ECO_DIR)/base.sha256 \
	    || { echo "eco: the base layout is not the released one ($(ECO_DIR)/base.sha256)"; exit 1; }

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------

# Register inputs whose function changed, their cones in the patched
# netlist, the cones mapped onto the spare gate types, and each gate on a
# free spare near its pins.
ECO_PATCH      := $(ECO_BUILD)/patch
ECO_STAGE      := eco/stage
ECO_LIBERTY     = $(KIT_LIB_SS_RVT) $(KIT_LIB_SS_LVT) $(KIT_LIB_SS_SLVT) \
                  $(KIT_MACRO_LIB_DIR)/fakeram_256x128.lib $(KIT_MACRO_LIB_DIR)/fakeram7_64x256.lib
ECO_SPARE_CELLS := $(shell sed -n '/^export SPARE_GROUP /,/[^\\]$$/p' flow/config.mk | tr -d '\\' | \
                     tr ' ' '\n' | grep ':' | cut -d: -f1 | grep -v '^TIE\|^DFF')
ECO_PATCH_PY    = $(PYTHON) $(ECO_STAGE)/patch.py

$(eval $(call content_stamp,$(ECO)_changed,$(ECO_NETLIST) $(FLOW_REPO)/build/synth/$(TOP).synth.v $(ECO_STAGE)/patch.py $(ECO_STAGE)/netlist.py))
$(STAMPS)/$(ECO)_changed.sha: | $(ECO_NETLIST) synth

$(ECO_PATCH)/cone.v: $(STAMPS)/$(ECO)_changed.sha
	@mkdir -p $(ECO_PATCH)
	$(ECO_PATCH_PY) changed --base build/synth/$(TOP).synth.v --patched $(ECO_NETLIST) \
	    --liberty $(ECO_LIBERTY) --out $(ECO_PATCH)/changed.json
	$(ECO_PATCH_PY) cone --patched $(ECO_NETLIST) --changed $(ECO_PATCH)/changed.json \
	    --liberty $(ECO_LIBERTY) --out $@ --ports $(ECO_PATCH)/cone_ports.json

$(ECO_PATCH)/mapped.v: $(ECO_PATCH)/cone.v $(ECO_MAP_SCRIPT)
	cd $(ECO_PATCH) && ECO_CONE=cone.v ECO_MAPPED=mapped.v ECO_CELLS="$(ECO_SPARE_CELLS)" \
	    KIT_OUT=$(abspath $(KIT_OUT)) $(SYNTH) $(abspath $(ECO_MAP_SCRIPT)) > map.log 2>&1 \
	    || { tail -20 map.log; exit 1; }
	grep -A12 '^=== eco_patch' $(ECO_PATCH)/map.log

$(ECO_PATCH)/edit.tcl: $(ECO_PATCH)/mapped.v $(ECO_BASE_DEF)
	$(ECO_PATCH_PY) assign --mapped $< --ports $(ECO_PATCH)/cone_ports.json --def $(ECO_BASE_DEF) \
	    --liberty $(ECO_LIBERTY) --edit $@ --touched $(ECO_PATCH)/touched_nets.txt --table $(ECO_PATCH)/spares.txt
	tail -3 $(ECO_PATCH)/spares.txt

# The spare pins move on the released database; the touched nets lose their
# wires, which the patch router lays again.
$(ECO_PATCH)/patched.def: $(ECO_PATCH)/edit.tcl $(ECO_STAGE)/edit.tcl
	ECO_BASE_ODB=$(ECO_BASE_ODB) ECO_EDIT=$(ECO_PATCH)/edit.tcl ECO_TOUCHED=$(ECO_PATCH)/touched_nets.txt \
	    ECO_PATCHED_DEF=$@ $(PNR) $(ECO_STAGE)/edit.tcl > $(ECO_PATCH)/edit.log 2>&1 \
	    || { tail -20 $(ECO_PATCH)/edit.log; exit 1; }

.PHONY: eco-patch
eco-patch: eco-base $(ECO_PATCH)/patched.def

# ---------------------------------------------------------------------------
# Final database
# ---------------------------------------------------------------------------

# The routed DEF becomes the fill stage's database of a flow work folder of
# the ECO's own, whose final step writes the database, DEF, netlist and
# parasitics, and whose merge writes the GDS. Fill cells are the base's.
ECO_ROUTED_DEF := $(ECO_PATCH)/routed.def
ECO_ROUTE_DIR  := $(ECO_BUILD)/route
include $(ECO_STAGE)/route.mk
ECO_FLOW       := $(abspath $(ECO_BUILD))/flow
ECO_RESULTS     = $(ECO_FLOW)/results/asap7/$(TOP)/base
ECO_LAYOUT     := $(ECO_BUILD)/layout
ECO_FLOW_MAKE   = $(subst WORK_HOME=$(FLOW_BUILD),WORK_HOME=$(ECO_FLOW),$(subst -C $(FLOW_BUILD),-C $(ECO_FLOW),$(FLOW_MAKE)))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_ROUTED_DEF) $(ECO_STAGE)/load.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs/asap7/$(TOP)/base
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_LEFS="$(FLOW_LEFS)" ECO_ROUTED_DEF=$(ECO_ROUTED_DEF) ECO_ODB=$@ \
	    $(PNR) $(ECO_STAGE)/load.tcl > $(ECO_FLOW)/logs/asap7/$(TOP)/base/6_0_eco_load.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/asap7/$(TOP)/base/6_0_eco_load.log; exit 1; }

$(ECO_LAYOUT)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.*.odb $(ECO_RESULTS)/6_final.odb
	$(ECO_FLOW_MAKE) do-6_report
	$(ECO_FLOW_MAKE) do-gds
	@mkdir -p $(ECO_LAYOUT)
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.sdc $(ECO_LAYOUT)/
	cp $(ECO_RESULTS)/6_final.def $(ECO_LAYOUT)/$(TOP).final.def
	klayout -zz -rd in_gds=$(ECO_RESULTS)/6_final.gds -rd out_gds=$(ECO_LAYOUT)/$(TOP).final.gds -rd top=$(TOP) \
	    -r $(FLOW_SOURCE)/gds_pins.py > $(ECO_FLOW)/logs/asap7/$(TOP)/base/6_3_gds_pins.log 2>&1 \
	    || { cat $(ECO_FLOW)/logs/asap7/$(TOP)/base/6_3_gds_pins.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $@

$(ECO_LAYOUT)/$(TOP).routed.png: $(ECO_LAYOUT)/6_final.odb
	cd $(ECO_FLOW) && LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_DEF=$(abspath $(ECO_LAYOUT))/$(TOP).final.def \
	    LAYOUT_IMAGE=$(abspath $@) LAYOUT_VIEW=routed QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -exit -no_splash -no_init \
	    $(FLOW_REPO)/scripts/layout_image.tcl > $(ECO_FLOW)/logs/asap7/$(TOP)/base/6_4_layout_image.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/asap7/$(TOP)/base/6_4_layout_image.log; exit 1; }

# The patch's nets alone, over the cells around them
$(ECO_LAYOUT)/$(TOP).patch.png: $(ECO_LAYOUT)/6_final.odb $(ECO_STAGE)/image.tcl
	cd $(ECO_FLOW) && IMAGE_LEFS="$(FLOW_LEFS)" IMAGE_DEF=$(abspath $(ECO_LAYOUT))/$(TOP).final.def \
	    IMAGE_NETS=$(abspath $(ECO_PATCH))/touched_nets.txt IMAGE_FILE=$(abspath $@) \
	    QT_QPA_PLATFORM=offscreen $(FLOW_VIEWER) -exit -no_splash -no_init $(FLOW_REPO)/$(ECO_STAGE)/image.tcl \
	    > $(ECO_FLOW)/logs/asap7/$(TOP)/base/6_5_patch_image.log 2>&1 \
	    || { tail -20 $(ECO_FLOW)/logs/asap7/$(TOP)/base/6_5_patch_image.log; exit 1; }

.PHONY: eco-layout
eco-layout: eco-patch $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/$(TOP).routed.png $(ECO_LAYOUT)/$(TOP).patch.png

# ---------------------------------------------------------------------------
# Own checks on the ECO
# ---------------------------------------------------------------------------

.PHONY: eco-reset-x eco-equiv eco-scan-shift
eco-reset-x: $(ECO_SRC)/.patched
	$(MAKE) reset-x RESET_X_RTL="$(ECO_RTL_FILES)" RESET_X_DIR=$(ECO_BUILD)/tb/reset_x

# The patched synthesis and the ECO's final netlist against the patched RTL.
# The final database goes through the placed-netlist job, which drops the
# scan outputs and the cells without signal pins.
eco-equiv: $(ECO_NETLIST) $(ECO_LAYOUT)/6_final.odb
	@mkdir -p $(ECO_BUILD)/equiv
	$(MAKE) equiv-synth EQUIV_DESIGN=$(ECO_DESIGN) EQUIV_SYNTH=$(ECO_NETLIST) EQUIV_BUILD=$(ECO_BUILD)/equiv
	$(MAKE) equiv-placed EQUIV_DESIGN=$(ECO_DESIGN) EQUIV_SYNTH=$(ECO_NETLIST) EQUIV_BUILD=$(ECO_BUILD)/equiv \
	    EQUIV_PLACED=$(ECO_LAYOUT)/6_final.odb

eco-scan-shift: $(ECO_LAYOUT)/6_final.odb
	scripts/scan_shift.sh --netlist $(ECO_LAYOUT)/6_final.v --out $(ECO_BUILD)/verif/scan

# ---------------------------------------------------------------------------
# Bench and sign-off of the ECO
# ---------------------------------------------------------------------------

ECO_CONFIGS := signoff/$(TOP)_$(ECO)_g125.toml signoff/$(TOP)_$(ECO).toml

.PHONY: eco-bench
eco-bench: $(ECO_SRC)/.patched
	for config in $(ECO_CONFIGS); do \
	    $(SIGNOFF) run $$config --only lock,design,bench --out build/signoff/bench_$$(basename $$config .toml) || exit 1; \
	done

# Hand-off views of the ECO, in build/NAME/handoff and eco/NAME/views
-include scripts/handoff/eco_views.mk

# Both ECO configurations, then the project's own checks on the ECO, and the
# base configurations' source and view checks on the rebuilt base. Every
# step runs, whatever the others found.
ECO_OWN_CHECKS := eco-reset-x eco-equiv eco-scan-shift eco-handoff-check eco-cases
ECO_BASE_ONLY  := lock,rebuilt,design,bench

.PHONY: eco-signoff eco-signoff-record eco-base-checks
eco-signoff: eco-layout
	$(MAKE) handoff-views
	$(MAKE) eco-views
	@status=0; \
	for config in $(ECO_CONFIGS); do \
	    $(SIGNOFF) run $$config $(SIGNOFF_ARGS) || status=1; \
	done; \
	for check in $(ECO_OWN_CHECKS) eco-base-checks; do \
	    $(MAKE) $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

eco-base-checks:
	for config in $(GRADE_CONFIGS); do \
	    $(SIGNOFF) run $$config --only $(ECO_BASE_ONLY) $(SIGNOFF_BASE_ARGS) --out build/signoff/base_$$(basename $$config .toml) || exit 1; \
	done

# Writes the ECO's figures into runs/signoff.csv, to be committed.
eco-signoff-record: eco-layout
	$(MAKE) eco-views
	for config in $(ECO_CONFIGS); do $(SIGNOFF) run $$config --record || exit 1; done

# ---------------------------------------------------------------------------
# Cases that must fail
# ---------------------------------------------------------------------------

# The base check on a hash with one digit changed, and the ECO's final
# netlist against release 2.0's RTL, which must differ at the response
# registers.
.PHONY: eco-cases eco-base-case eco-equiv-case
eco-cases: eco-base-case eco-equiv-case eco-route-case

eco-base-case:
	@mkdir -p $(ECO_BUILD)/case
	sed '1s/^./x/' $(ECO_DIR)/base.sha256 > $(ECO_BUILD)/case/base.sha256
	@if cd $(FLOW_REPO) && sha256sum --status -c $(ECO_BUILD)/case/base.sha256 2>/dev/null; then \
	    echo "eco-base-case: FAIL a wrong hash passes"; exit 1; \
	else echo "eco-base-case: pass, the base check fails on a wrong hash"; fi

eco-equiv-case: $(ECO_LAYOUT)/6_final.odb
	@mkdir -p $(ECO_BUILD)/equiv_case
	@if $(MAKE) equiv-placed EQUIV_DESIGN=design.json EQUIV_SYNTH=build/synth/$(TOP).synth.v \
	        EQUIV_BUILD=$(ECO_BUILD)/equiv_case EQUIV_PLACED=$(ECO_LAYOUT)/6_final.odb > $(ECO_BUILD)/equiv_case/make.log 2>&1; then \
	    echo "eco-equiv-case: FAIL the ECO netlist passes against release 2.0's RTL"; exit 1; \
	fi
	$(call eco_equiv_differs,$(ECO_BUILD)/equiv_case,$(ECO_BUILD)/equiv_case/make.log)
	@echo "eco-equiv-case: pass, the ECO netlist differs from release 2.0's RTL"

# ---------------------------------------------------------------------------
# Paths of the patch
# ---------------------------------------------------------------------------

# Setup and hold into the changed registers at SS and FF, on the base and
# the ECO layout with their own extraction. The registers are on fclk,
# whose paths are the same at either grade, so the 1.25 GHz constraints
# serve for both.
ECO_PATH_PINS = $(shell $(PYTHON) -c "import json; print(' '.join('%s/%s' % tuple(k.split(':')[1:]) for k in json.load(open('$(ECO_PATCH)/changed.json'))['changed']))" 2>/dev/null)

.PHONY: eco-paths
eco-paths: $(ECO_LAYOUT)/6_final.odb
	@mkdir -p $(ECO_BUILD)/paths
	@for layout in base eco; do \
	    if [ $$layout = base ]; then def=$(ECO_BASE_DEF); spef=$(FLOW_RESULTS)/6_final.spef; \
	    else def=$(ECO_LAYOUT)/$(TOP).final.def; spef=$(ECO_LAYOUT)/6_final.spef; fi; \
	    for period in 800; do for corner in SS FF; do \
	        pins=""; for key in $(ECO_PATH_PINS); do \
	            name=$$(echo $$key | sed 's|/.*||'); pin=$$(echo $$key | sed 's|.*/||'); \
	            full=$$(grep -o "^    - $$name\S* " $$def | head -1 | sed 's/^    - //; s/ $$//'); pins="$$pins $$full/$$pin"; \
	        done; \
	        libs="$(KIT_LIB_SS_RVT) $(KIT_LIB_SS_LVT) $(KIT_LIB_SS_SLVT) $(HANDOFF_MACRO_LIBS)"; \
	        if [ $$corner = FF ]; then libs="$(KIT_LIB_FF_RVT) $(KIT_LIB_FF_LVT) $(KIT_LIB_FF_SLVT) $(HANDOFF_MACRO_LIBS)"; fi; \
	        out=$(ECO_BUILD)/paths/$${layout}_$${period}_$${corner}.txt; \
	        CLK_PERIOD_PS=$$period PATHS_LEFS="$(FLOW_LEFS)" PATHS_LIBS="$$libs" PATHS_DEF=$$def PATHS_SPEF=$$spef \
	            PATHS_SDC=constraints/$(TOP).func.sdc PATHS_PINS="$$pins" PATHS_OUT=$$out \
	            $(HANDOFF_TIMER) $(ECO_STAGE)/paths.tcl > $$out.log 2>&1 || { tail -5 $$out.log; exit 1; }; \
	        echo "== $$layout, $$period ps, $$corner"; cat $$out; \
	    done; done; \
	done
