# ============================================================================
# ci.mk - landing checks, as run by .ci/run
# ============================================================================

CI_OUT := $(BUILD)/ci

# Each step is one command; the summary line counts them
CI_STEPS := \
  signoff-slice-function \
  signoff-top-function \
  xprop \
  port-paths \
  equiv-fifo \
  ci-flow \
  early \
  check-floorplan

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== ci step $$step"; \
	  if $(MAKE) --no-print-directory ci-step-$$step; then \
	    passed=$$((passed + 1)); echo "=== ci step $$step: passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== ci step $$step: FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-step-signoff-slice-function:
	signoff run signoff/rbu_slice.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rbu_slice

ci-step-signoff-top-function:
	signoff run signoff/rbu_top.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/rbu_top

ci-step-xprop:
	$(MAKE) --no-print-directory xprop

ci-step-port-paths:
	$(MAKE) --no-print-directory port-paths

ci-step-equiv-fifo:
	$(MAKE) --no-print-directory equiv-fifo

ci-step-ci-flow:
	$(MAKE) --no-print-directory ci-flow

ci-step-early:
	$(MAKE) --no-print-directory early

ci-step-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan
