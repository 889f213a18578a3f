# ---------------------------------------------------------------------------
# scan_shift.mk : netlist and simulator steps of the shift run
# ---------------------------------------------------------------------------

# Read after the top Makefile, for the flow's and the simulator's commands:
#   make -f Makefile -f scripts/scan_shift.mk scan-netlist SCAN_OUT=DIR

SCAN_OUT     ?= build/verif/scan
SCAN_DEF     ?= $(FLOW_BUILD)/gadulka_cse.placed.def
SCAN_NETLIST ?= $(SCAN_OUT)/gadulka_cse.placed.v

.PHONY: scan-netlist scan-sim

# The flow's engine writes the netlist, with its log in SCAN_OUT. The file
# is written under a temporary name and moved last.
scan-netlist:
	@test -f $(SCAN_DEF) || { echo "scan-netlist: $(SCAN_DEF) not found"; exit 1; }
	@mkdir -p $(SCAN_OUT)
	@rm -f $(SCAN_NETLIST).new
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath scripts/scan_shift.tcl) RUN_LOG_NAME_STEM=scan_netlist \
	    LOG_DIR=$(abspath $(SCAN_OUT)) SCAN_LEFS="$(FLOW_LEFS)" SCAN_DEF=$(abspath $(SCAN_DEF)) \
	    SCAN_NETLIST=$(abspath $(SCAN_NETLIST)).new > /dev/null
	@test -s $(SCAN_NETLIST).new || { echo "scan-netlist: no netlist written"; exit 1; }
	@mv $(SCAN_NETLIST).new $(SCAN_NETLIST)

scan-sim:
	@test -n "$(SIM_FOUR_STATE)" || { echo "scan-sim: SIM_FOUR_STATE is not set"; exit 1; }
	@test -f $(SCAN_OUT)/files.f || { echo "scan-sim: $(SCAN_OUT)/files.f not found"; exit 1; }
	$(SIM_FOUR_STATE) scan_shift_tb -f $(SCAN_OUT)/files.f
