eco_saved_goal := $(.DEFAULT_GOAL)

REVB_RTL_PATCH ?= eco/revb/rtl.patch
REVB_DIR := build/revb

.PHONY: revb-rtl revb-lint

# revision b sources: a fresh copy of rtl/ with the patch applied, never rtl/ itself
revb-rtl:
	@rm -rf $(REVB_DIR)/rtl
	@mkdir -p $(REVB_DIR)
	cp -r rtl $(REVB_DIR)/rtl
	patch -d $(REVB_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $(REVB_RTL_PATCH) \
	  || { rm -rf $(REVB_DIR)/rtl; echo "revb-rtl: $(REVB_RTL_PATCH) does not apply to rtl/" >&2; exit 1; }

revb-lint: revb-rtl
	@mkdir -p $(REVB_DIR)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-fatal --timescale 1ns/1ps \
	  --top-module fib_top $$($(PYTHON) scripts/design_files.py designs/fib_top_revb.json) \
	  tb/models/fakeram_256x128.sv $(KIT_SEQ_MODEL) > $(REVB_DIR)/lint/verilator.log 2>&1
	@! grep -E '^%(Warning|Error)' $(REVB_DIR)/lint/verilator.log | grep -v asap7sc7p5t

# The ECO stage on a routed level with the trial edit in tests/cases, into a folder of its
# own, so that the level's final database stays as it is.
.PHONY: eco-test-bank eco-test-top

eco-test-bank: build/fib_bank/final.odb
	@mkdir -p build/eco_test/fib_bank
	LEVEL=fib_bank BUILD_DIR=build/eco_test/fib_bank ECO_EDIT=tests/cases/eco_hold_edit.tcl \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/eco.tcl > build/eco_test/fib_bank/eco.log 2>&1 \
	  || { tail -n 30 build/eco_test/fib_bank/eco.log; exit 1; }
	@grep '^eco: ' build/eco_test/fib_bank/eco.log

eco-test-top: build/fib_top/final.odb
	@mkdir -p build/eco_test/fib_top
	LEVEL=fib_top BUILD_DIR=build/eco_test/fib_top ECO_EDIT=tests/cases/eco_hold_edit.tcl \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/eco.tcl > build/eco_test/fib_top/eco.log 2>&1 \
	  || { tail -n 30 build/eco_test/fib_top/eco.log; exit 1; }
	@grep '^eco: ' build/eco_test/fib_top/eco.log

# Revision B of the bank: the patched RTL synthesized with the base settings, its changed
# register cones copied into the routed base bank by flow/common/eco.tcl, then GDS, views
# and sign-off of its own.
REVB_BANK := build/fib_bank_revb
REVB_VIEW_DIR ?= build/views_revb
REVB_THREADS ?= 4
KIT_LIBS := $(PLATFORM_DIR)/lib/NLDM
REVB_COMB_LIBS := $(foreach vt,LVT RVT SLVT,$(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
REVB_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(KIT_LIBS)/fakeram_256x128.lib

# ORFS synthesis in a work folder of its own, with the level's config.mk and only the
# sources swapped, one ORFS call a step as in flow/common/synth.sh. That script is not
# called, because its hash is in the base bank's synthesis stamp, and a change to it would
# rebuild the base bank.
$(REVB_BANK)/1_synth.v: $(REVB_RTL_PATCH) $(RTL_SOURCES) flow/fib_bank/config.mk flow/fib_bank/fib_bank.sdc
	@echo "fib_bank_revb: synth"
	@$(MAKE) --no-print-directory revb-rtl
	@mkdir -p $(REVB_BANK)/logs $(REVB_BANK)/reports
	@rm -f $(REVB_BANK)/logs/synth_make.log
	@for step in do-yosys-canonicalize do-yosys; do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/fib_bank/config.mk \
	    WORK_HOME=$(CURDIR)/$(REVB_BANK)/orfs NUM_CORES=$(REVB_THREADS) \
	    VERILOG_FILES="$$(ls $(REVB_DIR)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" \
	    $$step >> $(REVB_BANK)/logs/synth_make.log 2>&1 \
	    || { tail -n 30 $(REVB_BANK)/logs/synth_make.log; exit 1; }; \
	done
	@cp $(REVB_BANK)/orfs/reports/asap7/fib_bank/base/synth_stat.txt $(REVB_BANK)/reports/synth_stat.txt
	@cp $(REVB_BANK)/orfs/logs/asap7/fib_bank/base/1_2_yosys.log $(REVB_BANK)/logs/synth.log
	@cp $(REVB_BANK)/orfs/results/asap7/fib_bank/base/1_2_yosys.v $@

# the edit: registers whose next state differs, proved per register, and their cones
$(REVB_BANK)/eco_edit.tcl: $(REVB_BANK)/1_synth.v build/fib_bank/1_synth.v build/fib_bank/final.odb scripts/eco_cones.py
	@echo "fib_bank_revb: eco edit"
	@$(PYTHON) scripts/eco_cones.py --base build/fib_bank/1_synth.v --revision $(REVB_BANK)/1_synth.v \
	  --routed build/fib_bank/final.v --liberty $(REVB_COMB_LIBS) --sequential-liberty $(REVB_SEQ_LIBS) \
	  --work $(REVB_BANK)/eco_cones --out $@ > $(REVB_BANK)/logs/eco_cones.log 2>&1 \
	  || { tail -n 30 $(REVB_BANK)/logs/eco_cones.log; rm -f $@; exit 1; }
	@grep -v '^eco_cones: changed ' $(REVB_BANK)/logs/eco_cones.log

$(REVB_BANK)/final.odb: $(REVB_BANK)/eco_edit.tcl scripts/eco_cones.tcl flow/common/eco.tcl build/fib_bank/final.odb
	@echo "fib_bank_revb: eco"
	@LEVEL=fib_bank BUILD_DIR=$(REVB_BANK) ECO_START=build/fib_bank ECO_EDIT=$(REVB_BANK)/eco_edit.tcl \
	  $(OPENROAD) -exit -no_init -threads $(REVB_THREADS) flow/common/eco.tcl > $(REVB_BANK)/logs/eco.log 2>&1 \
	  || { tail -n 30 $(REVB_BANK)/logs/eco.log; exit 1; }
	@grep -E '^(edit|eco): ' $(REVB_BANK)/logs/eco.log | grep -v '^edit: .* D from '
$(REVB_BANK)/final.v $(REVB_BANK)/final.def $(REVB_BANK)/final.spef $(REVB_BANK)/final.sdc: $(REVB_BANK)/final.odb ;

$(REVB_BANK)/final.gds: $(REVB_BANK)/final.odb flow/common/stream.py
	@echo "fib_bank_revb: gds"
	@$(PYTHON_EXE) flow/common/stream.py --def $(REVB_BANK)/final.def --top fib_bank \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEFS) $(stream_lefs_fib_bank) \
	  --gds $(CELL_GDS) --black-box 'fakeram_256x128' --out $@ \
	  > $(REVB_BANK)/logs/gds.log 2>&1 || { tail -n 30 $(REVB_BANK)/logs/gds.log; exit 1; }

# views of the revision B bank for its top, as the base bank's are made
$(REVB_VIEW_DIR)/fib_bank.lef $(REVB_VIEW_DIR)/fib_bank_slow.lib $(REVB_VIEW_DIR)/fib_bank_slow.latency &: $(REVB_BANK)/final.odb flow/common/views.tcl
	@mkdir -p $(REVB_VIEW_DIR)
	@LEVEL=fib_bank BUILD_DIR=$(REVB_BANK) CORNER=slow VIEW_DIR=$(REVB_VIEW_DIR) $(OPENROAD) -exit -no_init flow/common/views.tcl \
	  > $(REVB_BANK)/logs/views_slow.log 2>&1 || { tail -n 30 $(REVB_BANK)/logs/views_slow.log; exit 1; }

$(REVB_VIEW_DIR)/fib_bank_%.lib $(REVB_VIEW_DIR)/fib_bank_%.latency: $(REVB_BANK)/final.odb flow/common/views.tcl
	@mkdir -p $(REVB_VIEW_DIR)
	@LEVEL=fib_bank BUILD_DIR=$(REVB_BANK) CORNER=$* VIEW_DIR=$(REVB_VIEW_DIR) $(OPENROAD) -exit -no_init flow/common/views.tcl \
	  > $(REVB_BANK)/logs/views_$*.log 2>&1 || { tail -n 30 $(REVB_BANK)/logs/views_$*.log; exit 1; }

$(foreach suffix,gds v spef sdc,$(eval $(REVB_VIEW_DIR)/fib_bank.$(suffix): $(REVB_BANK)/final.$(suffix) ; \
  @mkdir -p $(REVB_VIEW_DIR) && cp $$< $$@))

.PHONY: route-bank-revb views-revb signoff-bank-revb scan-shift-bank-revb

route-bank-revb: $(REVB_BANK)/final.gds
views-revb: $(foreach suffix,lef gds v spef sdc,$(REVB_VIEW_DIR)/fib_bank.$(suffix)) \
  $(foreach corner,slow fast typ,$(REVB_VIEW_DIR)/fib_bank_$(corner).lib $(REVB_VIEW_DIR)/fib_bank_$(corner).latency)

signoff-bank-revb: $(REVB_BANK)/final.gds
	$(SIGNOFF) run signoff/fib_bank_revb.toml -j $(PARTITION_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fib_bank_revb

# the scan chains are the base bank's, checked again on the revision B netlist
scan-shift-bank-revb: $(REVB_BANK)/final.odb
	$(PYTHON) scripts/scan_shift.py fib_bank --netlist $(REVB_BANK)/final.v --chains $(REVB_BANK)/final_scan_chains \
	  --out $(REVB_BANK)/scan --jobs $(SIM_JOBS)

.DEFAULT_GOAL := $(eco_saved_goal)
