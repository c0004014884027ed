# ============================================================================
# xprop.mk - four-state reset check in Icarus
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
XPROP_OUT := $(BUILD)/xprop
XPROP_RUN  = python3 tests/xprop/run_xprop.py --flow-home $(FLOW_HOME)

.PHONY: xprop xprop-rbu_slice xprop-rbu_top xprop-netlist

xprop: xprop-rbu_slice xprop-rbu_top

xprop-rbu_slice xprop-rbu_top: xprop-%:
	$(XPROP_RUN) --top $* --out $(XPROP_OUT)/$*

# NETLIST may name several files, for example a top netlist and the slice's
xprop-netlist:
	@test -n "$(NETLIST)" || { echo "xprop-netlist: set NETLIST=file and TOP=rbu_slice or rbu_top"; exit 1; }
	@test "$(TOP)" = rbu_slice || test "$(TOP)" = rbu_top || { echo "xprop-netlist: set TOP=rbu_slice or rbu_top"; exit 1; }
	$(XPROP_RUN) --top $(TOP) --netlist $(NETLIST) --out $(XPROP_OUT)/netlist_$(TOP)
