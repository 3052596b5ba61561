f1100_checks_saved_goal := $(.DEFAULT_GOAL)

# The project's own checks of the 1.1 GHz grade, as own-checks runs them for the release.
OWN_CHECKS_F1100 := floorplan-bank-f1100 floorplan-dispatch-f1100 floorplan-top-f1100 \
  slvt-bank-f1100 slvt-dispatch-f1100 slvt-top-f1100 \
  scan-shift-bank-f1100 scan-shift-dispatch-f1100 scan-shift-top-f1100 \
  reset-sim-f1100 reset-sim-netlist-f1100 scan-in-reach-f1100 flat-timing-f1100 stack-ir-f1100 \
  spare-cells-bank-f1100 spare-cells-dispatch-f1100 spare-cells-top-f1100 spare-cells-bad spare-prefix-test

F1100_DISPATCH := build/fib_dispatch_f1100
F1100_TOP := build/fib_top_f1100
F1100_NETLISTS := $(F1100_TOP)/final.v $(F1100_BANK)/final.v $(F1100_DISPATCH)/final.v
F1100_CELLS := build/sim/cells_f1100

.PHONY: own-checks-f1100 floorplan-bank-f1100 floorplan-dispatch-f1100 floorplan-top-f1100 \
  slvt-bank-f1100 slvt-dispatch-f1100 slvt-top-f1100 scan-shift-dispatch-f1100 scan-shift-top-f1100 \
  reset-sim-f1100 reset-sim-netlist-f1100 scan-in-reach-f1100 flat-timing-f1100 stack-ir-f1100

# floorplan and scan targets, each level held to its own flow settings
# the grade bank takes the release bank's floorplan settings, which its own settings source
floorplan-bank-f1100: $(F1100_BANK)/final.odb
	$(PYTHON) scripts/check_floorplan.py fib_bank $< --settings flow/fib_bank/settings.tcl

floorplan-dispatch-f1100: $(F1100_DISPATCH)/final.odb
	$(PYTHON) scripts/check_floorplan.py fib_dispatch $< --settings flow/fib_dispatch_f1100/settings.tcl

floorplan-top-f1100: $(F1100_TOP)/final.odb
	$(PYTHON) scripts/check_floorplan.py fib_top $< --settings flow/fib_top_f1100/settings.tcl

# SLVT share
slvt-bank-f1100: $(F1100_BANK)/final.odb
	$(PYTHON) scripts/vt_share.py $(F1100_BANK)/final.v --max-pct 25

slvt-dispatch-f1100: $(F1100_DISPATCH)/final.odb
	$(PYTHON) scripts/vt_share.py $(F1100_DISPATCH)/final.v --max-pct 25

slvt-top-f1100: $(F1100_TOP)/final.odb
	$(PYTHON) scripts/vt_share.py $(F1100_TOP)/final.v --max-pct 25

# scan shift of each level, the top with the grade's partitions
scan-shift-bank-f1100: $(F1100_BANK)/final.v
	$(PYTHON) scripts/scan_shift.py fib_bank --netlist $(F1100_BANK)/final.v \
	  --chains $(F1100_BANK)/final_scan_chains --out $(F1100_BANK)/scan --cells $(F1100_CELLS) --jobs $(SIM_JOBS)

scan-shift-dispatch-f1100: $(F1100_DISPATCH)/final.v
	$(PYTHON) scripts/scan_shift.py fib_dispatch --netlist $(F1100_DISPATCH)/final.v \
	  --chains $(F1100_DISPATCH)/final_scan_chains --out $(F1100_DISPATCH)/scan --cells $(F1100_CELLS) --jobs $(SIM_JOBS)

scan-shift-top-f1100: $(F1100_NETLISTS)
	$(PYTHON) scripts/scan_shift.py fib_top --netlist $(F1100_TOP)/final.v --chains $(F1100_TOP)/final_scan_chains \
	  --bank-netlist $(F1100_BANK)/final.v --bank-chains $(F1100_BANK)/final_scan_chains \
	  --dispatch-netlist $(F1100_DISPATCH)/final.v --dispatch-chains $(F1100_DISPATCH)/final_scan_chains \
	  --out $(F1100_TOP)/scan --cells $(F1100_CELLS) --jobs $(SIM_JOBS)

# four-state reset of the grade's top, on its RTL and on its final netlists
reset-sim-f1100: $(F1100_RTL)
	$(PYTHON) scripts/reset_sim.py --design designs/fib_top_f1100.json --out build/sim/reset_f1100/rtl

reset-sim-netlist-f1100: $(F1100_NETLISTS)
	$(PYTHON) scripts/reset_sim.py --view netlist --design designs/fib_top_f1100.json --netlist $(F1100_TOP)/final.v \
	  --bank-netlist $(F1100_BANK)/final.v --dispatch-netlist $(F1100_DISPATCH)/final.v \
	  --cells $(F1100_CELLS) --out build/sim/reset_f1100/netlist

# The scan_in multicycle of the grade's constraints holds only while each scan_in bit
# reaches buffers and one scan input
scan-in-reach-f1100: $(F1100_NETLISTS)
	$(PYTHON) scripts/scan_in_reach.py --top fib_top=$(F1100_TOP)/final.v --partition fib_bank=$(F1100_BANK)/final.v \
	  --partition fib_dispatch=$(F1100_DISPATCH)/final.v

# Flat timing reads the grade's own constraints at 909 ps. Without --sdc it would take the
# release's, since the grade keeps the release's module names.

flat-timing-f1100:
	$(PYTHON) scripts/flat_timing.py --top fib_top=$(FLAT_DIR)/fib_top_f1100 \
	  --partition fib_bank=$(FLAT_DIR)/fib_bank_f1100 --partition fib_dispatch=$(FLAT_DIR)/fib_dispatch_f1100 \
	  --sdc flow/fib_top_f1100/fib_top_f1100.sdc --out build/flat_f1100

# static IR drop of the grade's stack, fed from the grade's bumps
STACK_IR_F1100_OUT ?= build/stack_ir_f1100
STACK_IR_F1100_KIT := --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  --set-rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --sram-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  --bumps signoff/fib_top_f1100.bumps.toml --threads $(STACK_IR_THREADS) --openroad $(OPENROAD)

stack-ir-f1100:
	$(PYTHON) scripts/stack_ir.py --top-odb $(F1100_TOP)/final.odb --partition fib_bank=$(F1100_BANK)/final.odb \
	  --partition fib_dispatch=$(F1100_DISPATCH)/final.odb --power top=build/signoff/fib_top_f1100/power/instances.tsv \
	  --power fib_bank=build/signoff/fib_bank_f1100/power/instances.tsv \
	  --power fib_dispatch=build/signoff/fib_dispatch_f1100/power/instances.tsv \
	  $(STACK_IR_F1100_KIT) $(STACK_IR_FLAGS) --out $(STACK_IR_F1100_OUT)

own-checks-f1100:
	@failed=""; for check in $(OWN_CHECKS_F1100); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the grade failed:$$failed"; exit 1; fi; echo "own checks of the grade passed"

.DEFAULT_GOAL := $(f1100_checks_saved_goal)
