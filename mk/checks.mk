# The project's own checks on the final databases. Each runs to its end and the summary
# names every one that failed.
OWN_CHECKS := floorplan-bank floorplan-dispatch floorplan-top slvt-bank slvt-dispatch slvt-top \
  scan-shift reset-sim reset-sim-netlist scan-in-reach flat-timing \
  floorplan-bank-revb slvt-bank-revb scan-shift-bank-revb scan-in-reach-revb flat-timing-revb stack-ir stack-ir-revb

.PHONY: own-checks signoff-bank signoff-dispatch signoff-top floorplan-bank-revb slvt-bank-revb \
  scan-in-reach scan-in-reach-revb \
  $(foreach level,bank dispatch top,floorplan-$(level) slvt-$(level))

$(foreach level,bank dispatch top,$(eval floorplan-$(level): build/fib_$(level)/final.odb ; \
  $(PYTHON) scripts/check_floorplan.py fib_$(level) $$<))

$(foreach level,bank dispatch top,$(eval slvt-$(level): build/fib_$(level)/final.odb ; \
  $(PYTHON) scripts/vt_share.py build/fib_$(level)/final.v --max-pct 25))

# revision B of the bank, whose top is the base top's layout
floorplan-bank-revb: build/fib_bank_revb/final.odb
	$(PYTHON) scripts/check_floorplan.py fib_bank $<

slvt-bank-revb: build/fib_bank_revb/final.odb
	$(PYTHON) scripts/vt_share.py build/fib_bank_revb/final.v --max-pct 25

# The scan_in multicycle of the top's func mode holds only while each scan_in bit reaches
# buffers and one scan input, in the base and in revision B, whose top is the base top's layout
scan-in-reach: build/fib_top/final.odb build/fib_bank/final.odb build/fib_dispatch/final.odb
	$(PYTHON) scripts/scan_in_reach.py --top fib_top=build/fib_top/final.v --partition fib_bank=build/fib_bank/final.v \
	  --partition fib_dispatch=build/fib_dispatch/final.v

scan-in-reach-revb: build/fib_top/final.odb build/fib_bank_revb/final.odb build/fib_dispatch/final.odb
	$(PYTHON) scripts/scan_in_reach.py --top fib_top=build/fib_top/final.v --partition fib_bank=build/fib_bank_revb/final.v \
	  --partition fib_dispatch=build/fib_dispatch/final.v

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# Whole sign-off of each level, each into its own folder, with its figures recorded in
# runs/signoff.csv. The partitions' runs take fewer jobs, since the top is built beside them.
PARTITION_SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?= --record

# The top reads the partitions' final views and GDS, and flat timing reads every level's
# sign-off layout.
signoff-bank: build/fib_bank/final.gds
	$(SIGNOFF) run signoff/fib_bank.toml -j $(PARTITION_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fib_bank

signoff-dispatch: build/fib_dispatch/final.gds
	$(SIGNOFF) run signoff/fib_dispatch.toml -j $(PARTITION_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fib_dispatch

signoff-top: build/fib_top/final.gds $(call LEVEL_VIEWS,fib_bank) $(call LEVEL_VIEWS,fib_dispatch)
	$(SIGNOFF) run signoff/fib_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fib_top

# the top's hold buffers by interface, a report for the run records
.PHONY: hold-buffers-top
hold-buffers-top: build/fib_top/final.odb
	@set -o pipefail; ODB=$< $(OPENROAD) -exit -no_init scripts/hold_buffers.tcl 2>&1 | grep '^hold_buffers: '

# layout pictures of the final databases for runs/, the top with its partitions drawn in
.PHONY: pictures
pictures: build/fib_bank/final.odb build/fib_dispatch/final.odb build/fib_top/final.odb
	@mkdir -p build/pictures
	ODB=build/fib_bank/final.odb PNG=build/pictures/fib_bank_routed.png $(OPENROAD) -exit -no_init scripts/layout_png.tcl
	ODB=build/fib_dispatch/final.odb PNG=build/pictures/fib_dispatch_routed.png $(OPENROAD) -exit -no_init scripts/layout_png.tcl
	ODB=build/fib_top/final.odb PNG=build/pictures/fib_top_routed.png \
	  PARTITIONS="fib_bank=build/fib_bank/final.odb fib_dispatch=build/fib_dispatch/final.odb" \
	  $(OPENROAD) -exit -no_init scripts/layout_png.tcl
