# ============================================================================
# signoff.mk - both levels to GDS, signoff and the project's checks
# ============================================================================

SIGNOFF_OUT     := $(BUILD)/signoff
SIGNOFF_JOBS    := 4
SIGNOFF_THREADS_rbu_slice := 4
SIGNOFF_THREADS_rbu_top   := 8

# Every step runs even when another one fails, and the summary counts them.
# After the build the steps run side by side, four at a time, each with its
# output in steps/STEP.log; the top's signoff run waits for the slice's,
# whose verdict its check of levels reads, and the targets wait for the
# top's, whose bench logs they read. A level's signoff run is judged by its
# verdict line: SIGNOFF OPEN exits 0 but leaves items on the pending list.
SIGNOFF_STEPS := \
  build \
  views \
  signoff-rbu_slice \
  signoff-rbu_top \
  flat-sta \
  scan-shift \
  xprop \
  targets

SIGNOFF_VERDICTS := $(addprefix $(SIGNOFF_OUT)/steps/,$(SIGNOFF_STEPS))

.PHONY: signoff $(addprefix signoff-step-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(SIGNOFF_OUT)/steps
	@mkdir -p $(SIGNOFF_OUT)/steps
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(SIGNOFF_VERDICTS)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  verdict=$$(cat $(SIGNOFF_OUT)/steps/$$step); \
	  echo "=== signoff step $$step: $$verdict"; \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A step's verdict goes into a file, so that a failed step stops no other.
# Each step's own make runs serially.
$(SIGNOFF_VERDICTS): $(SIGNOFF_OUT)/steps/%:
	@echo "=== signoff step $* started $$(date +%T), output in $@.log"
	@if $(MAKE) --no-print-directory -j 1 signoff-step-$* > $@.log 2>&1; then \
	  echo passed > $@; else echo FAILED > $@; fi
	@echo "=== signoff step $*: $$(cat $@) $$(date +%T)"

$(addprefix $(SIGNOFF_OUT)/steps/,views signoff-rbu_slice signoff-rbu_top flat-sta scan-shift): $(SIGNOFF_OUT)/steps/build
$(SIGNOFF_OUT)/steps/targets: $(SIGNOFF_OUT)/steps/signoff-rbu_top
# The top's check of levels reads the slice's own run of the same GDS
$(SIGNOFF_OUT)/steps/signoff-rbu_top: $(SIGNOFF_OUT)/steps/signoff-rbu_slice

# The top's LEF and Liberty come with the views
signoff-step-build:
	$(MAKE) --no-print-directory final-rbu_slice abstract-rbu_slice final-rbu_top

signoff-step-signoff-rbu_slice signoff-step-signoff-rbu_top: signoff-step-signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS_$*) --out $(SIGNOFF_OUT)/$* \
	  | tee $(SIGNOFF_OUT)/$*.log; \
	tail -1 $(SIGNOFF_OUT)/$*.log | grep -q '^SIGNOFF PASS'

signoff-step-views signoff-step-flat-sta signoff-step-scan-shift signoff-step-xprop: signoff-step-%:
	$(MAKE) --no-print-directory $*

# The bench figures come from the top's signoff run, since a fresh build
# has no make bench logs
signoff-step-targets:
	$(MAKE) --no-print-directory targets BENCH_LOGS=$(SIGNOFF_OUT)/rbu_top/bench
