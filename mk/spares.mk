spares_saved_goal := $(.DEFAULT_GOAL)

SPARE_CHECKS := build/spare_checks
SPARE_REACH_UM ?= 20

.PHONY: spare-cells-bank-f1100 spare-cells-dispatch-f1100 spare-cells-top-f1100 spare-cells-bad spare-prefix-test

# counts, area and share, reach and ties of the grade's spare cells
spare-cells-bank-f1100: build/fib_bank_f1100/final.odb
	$(PYTHON) scripts/spare_cells.py $< --max-reach $(SPARE_REACH_UM)

spare-cells-dispatch-f1100: build/fib_dispatch_f1100/final.odb
	$(PYTHON) scripts/spare_cells.py $< --max-reach $(SPARE_REACH_UM)

spare-cells-top-f1100: build/fib_top_f1100/final.odb
	$(PYTHON) scripts/spare_cells.py $< --max-reach $(SPARE_REACH_UM)

# A copy of the bank with one spare flop's data input taken off its tie net must fail the
# tie check on that pin, whatever the other checks find. The copy's own output, whose
# failure lines are expected, is shown only when the floating input is not caught.
SPARE_FLOATING := spare_05_SDFHx1_1/D

spare-cells-bad: build/fib_bank_f1100/final.odb
	@mkdir -p $(SPARE_CHECKS)
	PLANT_IN=$< PLANT_OUT=$(SPARE_CHECKS)/floating_input.odb PLANT_FLOAT=$(SPARE_FLOATING) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/spare_plant.tcl
	@status=0; $(PYTHON) scripts/spare_cells.py $(SPARE_CHECKS)/floating_input.odb --max-reach $(SPARE_REACH_UM) \
	  > $(SPARE_CHECKS)/floating_input.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -qx '  $(SPARE_FLOATING) is floating' $(SPARE_CHECKS)/floating_input.log; then \
	  cat $(SPARE_CHECKS)/floating_input.log; \
	  echo "spare-cells-bad: FAIL, the floating input $(SPARE_FLOATING) of the planted copy was not caught"; exit 1; fi; \
	echo "spare-cells-bad: PASS, the planted copy with $(SPARE_FLOATING) floating fails the tie check on that pin" \
	  "(its expected failure lines in $(SPARE_CHECKS)/floating_input.log)"

# One spare flop renamed without the prefix, in copies of the grade bank's databases and
# netlists, must fail each check that lists registers or clock pins.
spare-prefix-test: build/fib_bank_f1100/final.odb build/fib_top_f1100/final.v build/fib_dispatch_f1100/final.v
	$(PYTHON) scripts/spare_prefix_test.py --out $(SPARE_CHECKS)/prefix --openroad $(OPENROAD) --jobs $(SIM_JOBS)

.DEFAULT_GOAL := $(spares_saved_goal)
