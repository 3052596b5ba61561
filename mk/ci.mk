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

# signoff run --early on the grade's three levels and revision C's bank. The grade's func-mode
# multicycles from scan_in need the chains, which the stitch stage makes, so the grade's bank
# and dispatch are judged on their stitch-stage databases; the top, whose scan inputs reach
# only the partitions' black boxes at synthesis, on its synthesized netlist. Revision C's bank
# is the grade bank's cells and placement with metal changes alone, and its constraints are
# the grade bank's, so it is judged on the grade bank's stitch-stage database.
F1100_BANK_STITCHED := $(call stage_file,fib_bank_f1100,stitch)
F1100_DISPATCH_STITCHED := $(call stage_file,fib_dispatch_f1100,stitch)

ci-early-patched: $(F1100_BANK_STITCHED) $(F1100_DISPATCH_STITCHED) build/fib_top_f1100/1_synth.v
	$(SIGNOFF) run signoff/fib_bank_f1100.toml --early $(F1100_BANK_STITCHED) -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/fib_dispatch_f1100.toml --early $(F1100_DISPATCH_STITCHED) -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/fib_top_f1100.toml --early build/fib_top_f1100/1_synth.v -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/fib_bank_revc.toml --early $(F1100_BANK_STITCHED) -j $(SIGNOFF_JOBS)

.DEFAULT_GOAL := $(ci_saved_goal)
