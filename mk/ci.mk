ci_saved_goal := $(.DEFAULT_GOAL)

# CI's checks of the configurations built from patched sources (in make ci). This file comes
# last, since it names the patched sources and stages that the grade's and revision C's files
# define.
.PHONY: bench-patched ci-early-patched

# The function checks of make ci on the tops of the configurations built from patched
# sources, each with its partitions in place: revision B, the 1.1 GHz grade and revision C
# (with its own bench)
PATCHED_TOPS := fib_top_revb fib_top_f1100 fib_top_revc

bench-patched: revb-rtl $(F1100_RTL) $(REVC_RTL)
	@failed=""; for level in $(PATCHED_TOPS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$level.function || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "function checks failed:$$failed"; exit 1; fi

# signoff run --early, as for the base, on the grade's three levels and revision C's bank:
# the grade's bank on its placed database, its dispatch and top and revision C's bank on
# their synthesized netlists
ci-early-patched: $(call stage_file,fib_bank_f1100,gpl) build/fib_dispatch_f1100/1_synth.v \
    build/fib_top_f1100/1_synth.v $(REVC_BANK)/1_synth.v
	$(SIGNOFF) run signoff/fib_bank_f1100.toml --early $< -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/fib_dispatch_f1100.toml --early build/fib_dispatch_f1100/1_synth.v -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/fib_top_f1100.toml --early build/fib_top_f1100/1_synth.v -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/fib_bank_revc.toml --early $(REVC_BANK)/1_synth.v -j $(SIGNOFF_JOBS)

.DEFAULT_GOAL := $(ci_saved_goal)
