bench_revc_saved_goal := $(.DEFAULT_GOAL)

# Revision C's bench (the [[extra_bench]] of signoff/fib_top_revc.toml) on revision C's RTL
# and on its top's final netlists. The sign-off command runs that bench on the RTL alone.
BENCH_REVC_OUT := build/sim/revc
BENCH_REVC_JOBS ?= 3
BENCH_REVC_FLAGS := --cells $(BENCH_REVC_OUT)/cells --jobs $(BENCH_REVC_JOBS)

.PHONY: bench-revc bench-revc-netlist bench-revc-grade bench-revc-netlist-grade

bench-revc: $(REVC_RTL)
	$(PYTHON) scripts/bench_revc.py --view rtl $(BENCH_REVC_FLAGS) --out $(BENCH_REVC_OUT)/rtl

bench-revc-netlist: $(F1100_TOP)/final.v $(REVC_BANK)/final.v $(F1100_DISPATCH)/final.v $(REVC_RTL)
	$(PYTHON) scripts/bench_revc.py --view netlist --netlist $(F1100_TOP)/final.v --bank-netlist $(REVC_BANK)/final.v \
	  --dispatch-netlist $(F1100_DISPATCH)/final.v $(BENCH_REVC_FLAGS) --out $(BENCH_REVC_OUT)/netlist

# The grade ignores bits 31:27, so on its RTL and netlists the reserved-bit runs must end in
# BENCH FAIL while clean_words passes.
BENCH_REVC_GRADE := --design designs/fib_top_f1100.json --expect-fail test=parity_cases --expect-fail test=reserved_bits

bench-revc-grade: $(F1100_RTL)
	$(PYTHON) scripts/bench_revc.py --view rtl $(BENCH_REVC_GRADE) $(BENCH_REVC_FLAGS) --out $(BENCH_REVC_OUT)/grade_rtl

bench-revc-netlist-grade: $(F1100_NETLISTS)
	$(PYTHON) scripts/bench_revc.py --view netlist --netlist $(F1100_TOP)/final.v --bank-netlist $(F1100_BANK)/final.v \
	  --dispatch-netlist $(F1100_DISPATCH)/final.v $(BENCH_REVC_GRADE) $(BENCH_REVC_FLAGS) \
	  --out $(BENCH_REVC_OUT)/grade_netlist

.DEFAULT_GOAL := $(bench_revc_saved_goal)
