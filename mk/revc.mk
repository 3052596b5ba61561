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

# Revision C of the bank: the edit found on the routed grade bank and mapped onto its spares
# (scripts/revc_edit.py), then the metal-only ECO stage with the held layers (mk/eco_metal.mk).
REVC_KIT_LIBS := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_*)

$(REVC_BANK)/eco_edit.tcl: $(F1100_BANK)/final.v $(F1100_BANK)/final.def scripts/revc_edit.py scripts/netlist_sim.py scripts/spares.py
	@echo "fib_bank_revc: edit"
	@mkdir -p $(REVC_BANK)/logs
	@$(PYTHON) scripts/revc_edit.py --netlist $(F1100_BANK)/final.v --def $(F1100_BANK)/final.def \
	  --liberty $(REVC_KIT_LIBS) --out $@ > $(REVC_BANK)/logs/edit.log 2>&1 || { tail -n 30 $(REVC_BANK)/logs/edit.log; rm -f $@; exit 1; }
	@cat $(REVC_BANK)/logs/edit.log

# With every other wire held, the router left shorts at the spares' pins. Nets within 1 um of
# a spare taken and without M4 wiring are therefore routed again whole, and all new wiring
# stays on M2 and M3, because the scratch router does not see the end-of-line rules of M4
# against the held wires (new markers on M4 in the full check of the attempt with M4). Up to
# five passes: each widens the nets routed again around the router's faults, keeps the
# start's wiring of the nets routed again that a marker unseen by the router names, and
# routes again whole the changed nets that such a marker alone names.
$(eval $(call eco_metal_rules,$(REVC_BANK),fib_bank_f1100,$(F1100_BANK),$(REVC_BANK)/eco_edit.tcl,1.0,M2-M3,5))

# Revision C's views for its top, from the ECO bank's database, one corner a session. The
# views take the grade bank's level name, whose settings and constraints they read.
REVC_VIEW_DIR ?= build/views_revc
REVC_VIEWS := $(REVC_VIEW_DIR)/fib_bank_f1100

$(REVC_VIEWS).lef $(REVC_VIEWS)_slow.lib $(REVC_VIEWS)_slow.latency &: $(REVC_BANK)/final.odb flow/common/views.tcl
	@mkdir -p $(REVC_VIEW_DIR)
	@LEVEL=fib_bank_f1100 BUILD_DIR=$(REVC_BANK) CORNER=slow VIEW_DIR=$(REVC_VIEW_DIR) $(OPENROAD) -exit -no_init \
	  flow/common/views.tcl > $(REVC_BANK)/logs/views_slow.log 2>&1 || { tail -n 30 $(REVC_BANK)/logs/views_slow.log; exit 1; }

$(REVC_VIEWS)_%.lib $(REVC_VIEWS)_%.latency: $(REVC_BANK)/final.odb flow/common/views.tcl
	@mkdir -p $(REVC_VIEW_DIR)
	@LEVEL=fib_bank_f1100 BUILD_DIR=$(REVC_BANK) CORNER=$* VIEW_DIR=$(REVC_VIEW_DIR) $(OPENROAD) -exit -no_init \
	  flow/common/views.tcl > $(REVC_BANK)/logs/views_$*.log 2>&1 || { tail -n 30 $(REVC_BANK)/logs/views_$*.log; exit 1; }

$(foreach suffix,gds v spef sdc,$(eval $(REVC_VIEWS).$(suffix): $(REVC_BANK)/final.$(suffix) ; \
  @mkdir -p $(REVC_VIEW_DIR) && cp $$< $$@))

REVC_BANK_FILES := $(foreach suffix,lef gds v spef sdc,$(REVC_VIEWS).$(suffix)) \
  $(foreach corner,slow fast typ,$(REVC_VIEWS)_$(corner).lib $(REVC_VIEWS)_$(corner).latency)

# Revision C of the top is the grade top's layout with the revision C bank, streamed from
# the grade top's DEF with that bank's abstract and GDS.
build/fib_top_revc/final.gds: build/fib_top_f1100/final.odb $(REVC_VIEWS).lef $(REVC_BANK)/final.gds \
    $(F1100_VIEW_DIR)/fib_dispatch_f1100.lef build/fib_dispatch_f1100/final.gds flow/common/stream.py flow/fib_top/place_blocks.py
	@echo "fib_top_revc: gds"
	@mkdir -p build/fib_top_revc/logs
	@$(PYTHON_EXE) flow/common/stream.py --def build/fib_top_f1100/final.def --top fib_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEFS) $(SRAM_LEF) $(REVC_VIEWS).lef \
	  $(F1100_VIEW_DIR)/fib_dispatch_f1100.lef --gds $(CELL_GDS) $(REVC_BANK)/final.gds build/fib_dispatch_f1100/final.gds \
	  --black-box 'fakeram_256x128' --out $@ > build/fib_top_revc/logs/gds.log 2>&1 \
	  || { tail -n 30 build/fib_top_revc/logs/gds.log; exit 1; }
	@$(PYTHON_EXE) flow/fib_top/place_blocks.py --def build/fib_top_f1100/final.def --gds $@ --top fib_top \
	  --blocks fib_bank fib_dispatch >> build/fib_top_revc/logs/gds.log 2>&1 \
	  || { tail -n 30 build/fib_top_revc/logs/gds.log; rm -f $@; exit 1; }

.PHONY: route-bank-revc views-revc route-top-revc signoff-bank-revc signoff-top-revc

route-bank-revc: $(REVC_BANK)/final.gds
views-revc: $(REVC_BANK_FILES)
route-top-revc: build/fib_top_revc/final.gds

# sign-off reads revision C's resynthesized netlist (files.synth) for gatesim, size and equiv
signoff-bank-revc: $(REVC_BANK)/final.gds $(REVC_BANK)/1_synth.v $(REVC_RTL)
	$(SIGNOFF) run signoff/fib_bank_revc.toml -j $(PARTITION_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fib_bank_revc

signoff-top-revc: build/fib_top_revc/final.gds build/fib_top_f1100/final.odb $(REVC_BANK_FILES) $(F1100_DISPATCH_FILES) $(REVC_RTL)
	$(SIGNOFF) run signoff/fib_top_revc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fib_top_revc

# the mask change list: a layer-by-layer XOR of the grade top's and revision C top's merged GDS
revc-masks: build/fib_top_f1100/final.gds build/fib_top_revc/final.gds scripts/mask_changes.py
	@mkdir -p build/revc_masks
	$(PYTHON_EXE) scripts/mask_changes.py --before build/fib_top_f1100/final.gds --after build/fib_top_revc/final.gds \
	  --top fib_top --blocks fib_bank --allowed M1 M2 M3 M4 V0 V1 V2 V3 --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --threads 4 --out build/revc_masks/mask_changes.txt

# revision C's own checks: its bench on the RTL and netlists, flat timing on the sign-off
# layouts, scan shift of the bank's chains on the ECO netlist, the stack's IR drop with the
# revision C bank and the mask change list
OWN_CHECKS_REVC := bench-revc bench-revc-netlist flat-timing-revc scan-shift-bank-revc stack-ir-revc revc-masks \
  revc-compare-path

.PHONY: own-checks-revc flat-timing-revc scan-shift-bank-revc stack-ir-revc revc-masks revc-compare-path

# the compare cycle's worst setup path at SS through each slot's parity net, in the grade
# bank and in revision C's, whose spare gates now drive those nets; fails on a negative slack
REVC_PARITY_NETS = $(shell sed -n 's/^\# slot [0-9]: parity [a-z]* on //p' $(REVC_BANK)/eco_edit.tcl)
revc-compare-path: $(REVC_BANK)/final.odb $(F1100_BANK)/final.odb flow/common/revc_compare_path.tcl
	@mkdir -p build/revc_compare
	@test -n "$(REVC_PARITY_NETS)" || { echo "revc-compare-path: no parity nets in $(REVC_BANK)/eco_edit.tcl" >&2; exit 1; }
	@LEVEL=fib_bank_f1100 BUILD_DIR=$(F1100_BANK) REPORT=build/revc_compare/grade.rpt PARITY_NETS="$(REVC_PARITY_NETS)" \
	  $(OPENROAD) -exit -no_init flow/common/revc_compare_path.tcl > build/revc_compare/grade.log 2>&1 \
	  || { tail -n 20 build/revc_compare/grade.log; exit 1; }
	@sed 's/^/grade bank: /' build/revc_compare/grade.rpt | grep 'compare_path:'
	@LEVEL=fib_bank_f1100 BUILD_DIR=$(REVC_BANK) REPORT=build/revc_compare/revc.rpt PARITY_NETS="$(REVC_PARITY_NETS)" \
	  $(OPENROAD) -exit -no_init flow/common/revc_compare_path.tcl > build/revc_compare/revc.log 2>&1 \
	  || { tail -n 20 build/revc_compare/revc.log; exit 1; }
	@sed 's/^/revision C bank: /' build/revc_compare/revc.rpt | grep 'compare_path:'

flat-timing-revc:
	$(PYTHON) scripts/flat_timing.py --top fib_top=$(FLAT_DIR)/fib_top_revc \
	  --partition fib_bank=$(FLAT_DIR)/fib_bank_revc --partition fib_dispatch=$(FLAT_DIR)/fib_dispatch_f1100 \
	  --sdc flow/fib_top_f1100/fib_top_f1100.sdc --out build/flat_revc

scan-shift-bank-revc: $(REVC_BANK)/final.v
	$(PYTHON) scripts/scan_shift.py fib_bank --netlist $(REVC_BANK)/final.v --chains $(F1100_BANK)/final_scan_chains \
	  --out $(REVC_BANK)/scan --cells $(F1100_CELLS) --jobs $(SIM_JOBS)

STACK_IR_REVC_OUT ?= build/stack_ir_revc
stack-ir-revc:
	$(PYTHON) scripts/stack_ir.py --top-odb $(F1100_TOP)/final.odb --partition fib_bank=$(REVC_BANK)/final.odb \
	  --partition fib_dispatch=$(F1100_DISPATCH)/final.odb --power top=build/signoff/fib_top_revc/power/instances.tsv \
	  --power fib_bank=build/signoff/fib_bank_revc/power/instances.tsv \
	  --power fib_dispatch=build/signoff/fib_dispatch_f1100/power/instances.tsv \
	  $(STACK_IR_F1100_KIT) $(STACK_IR_FLAGS) --out $(STACK_IR_REVC_OUT)

own-checks-revc:
	@failed=""; for check in $(OWN_CHECKS_REVC); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of revision C failed:$$failed"; exit 1; fi; echo "own checks of revision C passed"

.DEFAULT_GOAL := $(revc_saved_goal)
