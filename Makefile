SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := fib_bank fib_dispatch fib_top
PYTHON ?= python3
SIGNOFF ?= signoff
NUM_CORES ?= 6
export NUM_CORES

RTL_FILES := $(shell $(PYTHON) scripts/design_files.py designs/fib_top.json)

.PHONY: all rtl model bench test synth place signoff ci clean

all: rtl bench

# lint with the SRAM's simulation model and the clock-gate cell's kit model
KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

rtl:
	@mkdir -p build/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-fatal --timescale 1ns/1ps \
	  --top-module fib_top $(RTL_FILES) tb/models/fakeram_256x128.sv $(KIT_SEQ_MODEL) > build/lint/verilator.log 2>&1
	@! grep -E '^%(Warning|Error)' build/lint/verilator.log | grep -v asap7sc7p5t

bench: bench-levels

test:
	$(PYTHON) -m pytest -q tests

synth: synth-bank synth-dispatch synth-top

place: place-bank place-dispatch place-top

# Whole sign-off of every level of release 1.1's two revisions, of the 1.1 GHz grade and of
# its revision C, then the project's own checks across them. The partitions are built side
# by side, and their sign-off runs beside the tops' builds. Revision B's bank is the ECO of
# the routed base bank, and its top is the base top's layout with that bank. Revision C's
# bank is the metal-only ECO of the grade's bank, and its top is the grade top's layout with it.
# Its last line names each part that failed: the configurations whose sign-off targets make
# did not remake (from make's own error lines, kept in build/signoff/make_signoff.log), and
# each own-check set, whose own last line names its failed checks.
SIGNOFF_CONFIGURATIONS := signoff-bank signoff-dispatch signoff-top signoff-bank-revb signoff-top-revb \
  signoff-bank-f1100 signoff-dispatch-f1100 signoff-top-f1100 signoff-bank-revc signoff-top-revc

signoff:
	@mkdir -p build/signoff; failed=""; \
	set -o pipefail; $(MAKE) --no-print-directory -j 3 -k SIGNOFF_ORDERED=1 $(SIGNOFF_CONFIGURATIONS) 2>&1 \
	  | tee build/signoff/make_signoff.log || failed="$$failed sign-off ($$(sed -n \
	  -e "s/.*Target '\(signoff-[a-z0-9-]*\)' not remade because of errors.*/\1/p" \
	  -e 's/.*\*\*\* \[[^]]*: \(signoff-[a-z0-9-]*\)\] Error.*/\1/p' build/signoff/make_signoff.log \
	  | sort -u | tr '\n' ' ' | sed 's/ $$//'));"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks;"; \
	$(MAKE) --no-print-directory own-checks-f1100 || failed="$$failed own-checks-f1100;"; \
	$(MAKE) --no-print-directory own-checks-revc || failed="$$failed own-checks-revc;"; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$${failed%;}"; exit 1; fi; \
	echo "make signoff: PASS, the ten configurations' sign-off runs and the three own-check sets"

-include mk/model.mk
-include mk/flow.mk
-include mk/top.mk
-include mk/route.mk
-include mk/signoff.mk
-include mk/checks.mk
-include mk/flat.mk
-include mk/sim.mk
-include mk/eco.mk
-include mk/revb.mk
-include mk/handoff.mk
-include mk/stackir.mk
-include mk/f1100.mk
-include mk/f1100_checks.mk
-include mk/eco_metal.mk
-include mk/spares.mk
-include mk/revc.mk
-include mk/bench_revc.mk
-include mk/ci.mk

# A top's sign-off reads its partitions' reports (levels, macros, power, ir), so in the
# whole sign-off each top's run waits for its partitions' runs. Revision C's top, a merge
# of GDS, reached its sign-off before its bank's run had ended in development, and those
# four checks stopped on the missing report. Outside make signoff the rules stay apart.
ifeq ($(SIGNOFF_ORDERED),1)
signoff-top: signoff-bank signoff-dispatch
signoff-top-revb: signoff-bank-revb signoff-dispatch
signoff-top-f1100: signoff-bank-f1100 signoff-dispatch-f1100
signoff-top-revc: signoff-bank-revc signoff-dispatch-f1100
endif

clean:
	rm -rf build/*
