SIGNOFF_JOBS ?= 8

.PHONY: bench-levels ci ci-test ci-bench ci-early ci-floorplan

# functional checks of every level; the bench is the top's, with each partition tested in place
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

bench-levels:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$level.function || exit 1; \
	done

ci-test:
	$(PYTHON) -m pytest -q tests

ci-bench: bench-levels bench-patched

# constraints and taps before routing: the bank on its placed database, the dispatch and the
# top on their synthesized netlists, the top with its partitions as black boxes
ci-early: $(call stage_file,fib_bank,gpl) build/fib_dispatch/1_synth.v build/fib_top/1_synth.v
	$(SIGNOFF) run signoff/fib_bank.toml --early $< -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/fib_dispatch.toml --early build/fib_dispatch/1_synth.v -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/fib_top.toml --early build/fib_top/1_synth.v -j $(SIGNOFF_JOBS)

ci-floorplan: $(call stage_file,fib_bank,gpl)
	$(PYTHON) scripts/check_floorplan.py fib_bank $<

ci: rtl ci-test ci-bench ci-bank ci-floorplan ci-early ci-early-patched
