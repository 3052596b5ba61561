revc_saved_goal := $(.DEFAULT_GOAL)

# Revision C: the grade's RTL with the reserved bits in the result word check, as a patch
# applied to a fresh copy of the grade's sources, so that the grade stays as it is.
REVC_RTL_PATCH ?= eco/revc/rtl.patch
REVC_DIR := build/revc
REVC_RTL := $(addprefix $(REVC_DIR)/rtl/,$(notdir $(F1100_RTL)))

.PHONY: revc-rtl revc-lint

$(REVC_RTL) &: $(F1100_RTL) $(REVC_RTL_PATCH)
	@rm -rf $(REVC_DIR)/rtl
	@mkdir -p $(REVC_DIR)
	cp -r $(F1100_DIR)/rtl $(REVC_DIR)/rtl
	patch -d $(REVC_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $(REVC_RTL_PATCH) \
	  || { rm -rf $(REVC_DIR)/rtl; echo "revc-rtl: $(REVC_RTL_PATCH) does not apply to the grade's RTL" >&2; exit 1; }

revc-rtl: $(REVC_RTL)

# the grade top's file list with the revision C sources in place of the grade's
revc-lint: $(REVC_RTL)
	@mkdir -p $(REVC_DIR)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-fatal --timescale 1ns/1ps \
	  --top-module fib_top $$($(PYTHON) scripts/design_files.py designs/fib_top_f1100.json | sed 's|$(F1100_DIR)/rtl/|$(REVC_DIR)/rtl/|g') \
	  tb/models/fakeram_256x128.sv $(KIT_SEQ_MODEL) $(KIT_AO_MODEL) > $(REVC_DIR)/lint/verilator.log 2>&1
	@! grep -E '^%(Warning|Error)' $(REVC_DIR)/lint/verilator.log | grep -v asap7sc7p5t

# The revision C bank synthesized with the grade bank's config.mk and only the sources
# swapped, in a work folder of its own, one ORFS call a step as in flow/common/synth.sh.
# The config names the design fib_bank_f1100, so ORFS writes under that name here too.
REVC_BANK := build/fib_bank_revc
REVC_THREADS ?= 4
REVC_ORFS_RESULTS := asap7/fib_bank_f1100/base

$(REVC_BANK)/1_synth.v: $(REVC_RTL) flow/fib_bank_f1100/config.mk flow/fib_bank_f1100/fib_bank_f1100.sdc
	@echo "fib_bank_revc: synth"
	@mkdir -p $(REVC_BANK)/logs $(REVC_BANK)/reports
	@rm -f $(REVC_BANK)/logs/synth_make.log
	@for step in do-yosys-canonicalize do-yosys; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/fib_bank_f1100/config.mk \
	    WORK_HOME=$(CURDIR)/$(REVC_BANK)/orfs NUM_CORES=$(REVC_THREADS) \
	    VERILOG_FILES="$(sort $(REVC_RTL))" \
	    $$step >> $(REVC_BANK)/logs/synth_make.log 2>&1 \
	    || { tail -n 30 $(REVC_BANK)/logs/synth_make.log; exit 1; }; \
	done
	@cp $(REVC_BANK)/orfs/reports/$(REVC_ORFS_RESULTS)/synth_stat.txt $(REVC_BANK)/reports/synth_stat.txt
	@cp $(REVC_BANK)/orfs/logs/$(REVC_ORFS_RESULTS)/1_2_yosys.log $(REVC_BANK)/logs/synth.log
	@cp $(REVC_BANK)/orfs/results/$(REVC_ORFS_RESULTS)/1_2_yosys.v $@
	@grep -m1 -A0 'cells$$' $(REVC_BANK)/reports/synth_stat.txt || true

.PHONY: synth-bank-revc

synth-bank-revc: $(REVC_BANK)/1_synth.v

.DEFAULT_GOAL := $(revc_saved_goal)
