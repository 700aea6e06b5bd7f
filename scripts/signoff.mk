# Full sign-off: both levels to GDS, the sign-off runs and our own checks

SIGNOFF_BUILD = $(BUILD)/signoff
SIGNOFF_LOGS = $(SIGNOFF_BUILD)/steps

# Each step runs in a make of its own, and a failed step stops none of the
# others. The top's flow must be parsed after the slice's views exist, since
# top.mk falls back to the placeholder slice without them. It is skipped when
# the slice's flow fails, because it would only rerun that flow.
SIGNOFF_STEPS := signoff-slice-flow signoff-top-flow signoff-slice-run signoff-top-run \
  scan-shift-sim reset-sim flat-timing check-targets check-wells check-nested-blackbox

# A dry run (make -n) lists every step's commands and judges none.
signoff_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

.PHONY: signoff $(filter signoff-%,$(SIGNOFF_STEPS))

signoff:
	@logs=$(SIGNOFF_LOGS)$(if $(signoff_dry_run),/dry_run); \
	mkdir -p $$logs; \
	: > $$logs/summary.txt; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ $$step = signoff-top-flow ] && grep -q '^MISS signoff-slice-flow' $$logs/summary.txt; then \
	    echo "MISS $$step (not run, the slice has no GDS or views)" >> $$logs/summary.txt; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step 2>&1 | tee $$logs/$$step.log; then \
	    echo "$(if $(signoff_dry_run),LISTED,PASS) $$step" >> $$logs/summary.txt; \
	    passed=$$((passed + 1)); \
	  else \
	    echo "MISS $$step (see $$logs/$$step.log)" >> $$logs/summary.txt; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "== summary"; \
	cat $$logs/summary.txt; \
	echo "$$passed $(if $(signoff_dry_run),listed and not run,passed), $$failed missed" | tee -a $$logs/summary.txt; \
	test $$failed -eq 0

# Flow of each level
signoff-slice-flow:
	$(MAKE) --no-print-directory slice-gds slice-views

signoff-top-flow:
	$(MAKE) --no-print-directory top-gds

# Sign-off runs. Only SIGNOFF PASS counts, so an OPEN run is a miss here.
define signoff_run
	signoff run signoff/$(1).toml --out $(SIGNOFF_BUILD)/$(1) -j $(THREADS)
	grep -q '"verdict": "PASS"' $(SIGNOFF_BUILD)/$(1)/report.json || { echo "$(1) is not signed off"; exit 1; }
endef

signoff-slice-run:
	$(call signoff_run,tmc_slice)

signoff-top-run:
	$(call signoff_run,tmc)
