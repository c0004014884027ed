# ============================================================================
# bench.mk - testbench runs on the RTL
# ============================================================================

BENCH_OUT     := $(BUILD)/bench
BENCH_MODELS  := $(BENCH_OUT)/models
BENCH_LOCAL   := $(BENCH_OUT)/local
FLOW_HOME     ?= /opt/orfs/flow

bench_json     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("designs/rbu_top.json"))$(1)))')
BENCH_RTL     := $(call bench_json,["files"])
BENCH_TB      := $(call bench_json,["bench"]["files"])

.PHONY: bench bench-local mutants coverage

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

BENCH_CORES   ?= 4

bench:
	signoff run signoff/rbu_top.toml -j $(BENCH_CORES) --only design,bench --out $(BENCH_OUT)/so
	signoff run signoff/rbu_slice.toml -j $(BENCH_CORES) --only design,bench --out $(BENCH_OUT)/so_slice

mutants:
	signoff run signoff/rbu_top.toml -j $(BENCH_CORES) --only mutants --out $(BENCH_OUT)/mut_top
	signoff run signoff/rbu_slice.toml -j $(BENCH_CORES) --only mutants --out $(BENCH_OUT)/mut_slice

coverage:
	signoff run signoff/rbu_top.toml -j $(BENCH_CORES) --only coverage --out $(BENCH_OUT)/cov
	signoff run signoff/rbu_slice.toml -j $(BENCH_CORES) --only coverage --out $(BENCH_OUT)/cov_slice

# ----------------------------------------------------------------------------
# Local build for iteration, with the same Verilator options
# ----------------------------------------------------------------------------

# The kit's model ORs each write into the old word, so a run-time copy drops that term
$(BENCH_MODELS)/fakeram_256x64.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	@mkdir -p $(dir $@)
	sed 's/ | (mem\[addr_in\])//' $< > $@
	! grep -q 'mem\[addr_in\])' $@

$(BENCH_MODELS)/ICGx2_ASAP7_75t_R.v:
	@mkdir -p $(dir $@)
	printf '%s\n' \
	  'module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  reg enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

BENCH_MODEL_FILES := $(BENCH_MODELS)/fakeram_256x64.v $(BENCH_MODELS)/ICGx2_ASAP7_75t_R.v

$(BENCH_LOCAL)/bench: $(BENCH_MODEL_FILES) $(BENCH_RTL) $(BENCH_TB)
	@mkdir -p $(BENCH_LOCAL)
	verilator --binary --timing --timescale 1ns/1ps --top-module rbu_tb -o bench \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(BENCH_LOCAL) $(BENCH_MODEL_FILES) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_LOCAL)/build.log 2>&1 \
	  || (tail -40 $(BENCH_LOCAL)/build.log; exit 1)

# Every plusargs entry in turn, timed; a run passes on a last line of BENCH PASS
bench-local: $(BENCH_LOCAL)/bench
	@python3 -c 'import json; [print(p) for p in json.load(open("designs/rbu_top.json"))["bench"]["plusargs"]]' \
	  > $(BENCH_LOCAL)/runs.txt
	@failed=0; total_start=$$(date +%s%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s%N); \
	  $(BENCH_LOCAL)/bench $$args +period_ns=0.88888 > $(BENCH_LOCAL)/$$name.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  result=$$(grep -v '^- ' $(BENCH_LOCAL)/$$name.log | tail -1); \
	  printf '%-40s %4d.%03d s  %s\n' "$$name" $$((ms / 1000)) $$((ms % 1000)) "$$result"; \
	  grep '^FIGURE' $(BENCH_LOCAL)/$$name.log | sed 's/^/    /'; \
	  test "$$result" = "BENCH PASS" || failed=$$((failed + 1)); \
	done < $(BENCH_LOCAL)/runs.txt; \
	ms=$$(( ($$(date +%s%N) - total_start) / 1000000 )); \
	printf 'total %d.%03d s, %d failed\n' $$((ms / 1000)) $$((ms % 1000)) "$$failed"; \
	test $$failed -eq 0
