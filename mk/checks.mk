# ============================================================================
# checks.mk - port path check of both levels
# ============================================================================

PORT_PATHS_OUT := $(BUILD)/port_paths

.PHONY: port-paths port-paths-rbu_slice port-paths-rbu_top

port-paths: port-paths-rbu_slice port-paths-rbu_top

port-paths-rbu_slice port-paths-rbu_top: port-paths-%:
	python3 scripts/checks/port_paths.py --top $* --out $(PORT_PATHS_OUT)/$*

# Proof of the port FIFO head change against its RTL before the change
EQUIV_OUT := $(BUILD)/equiv

.PHONY: equiv-fifo
equiv-fifo:
	tests/equiv/fifo_head.sh $(EQUIV_OUT)/fifo_head
