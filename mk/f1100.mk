f1100_saved_goal := $(.DEFAULT_GOAL)

# The 1.1 GHz grade (specification, 1.1 GHz grade): core_clk at 909 ps, revision B's function,
# the grade's RTL changes as a patch applied after revision B's to a fresh copy of rtl/, so
# that release 1.1's sources, netlists and layouts stay as they are.
F1100_RTL_PATCH ?= eco/f1100/rtl.patch
F1100_DIR := build/f1100
F1100_RTL := $(addprefix $(F1100_DIR)/rtl/,$(notdir $(RTL_SOURCES)))

.PHONY: f1100-rtl f1100-lint

$(F1100_RTL) &: $(RTL_SOURCES) $(REVB_RTL_PATCH) $(F1100_RTL_PATCH)
	@rm -rf $(F1100_DIR)/rtl
	@mkdir -p $(F1100_DIR)
	cp -r rtl $(F1100_DIR)/rtl
	patch -d $(F1100_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $(REVB_RTL_PATCH) \
	  || { rm -rf $(F1100_DIR)/rtl; echo "f1100-rtl: $(REVB_RTL_PATCH) does not apply to rtl/" >&2; exit 1; }
	patch -d $(F1100_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet < $(F1100_RTL_PATCH) \
	  || { rm -rf $(F1100_DIR)/rtl; echo "f1100-rtl: $(F1100_RTL_PATCH) does not apply after $(REVB_RTL_PATCH)" >&2; exit 1; }

f1100-rtl: $(F1100_RTL)

f1100-lint: $(F1100_RTL)
	@mkdir -p $(F1100_DIR)/lint
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-fatal --timescale 1ns/1ps \
	  --top-module fib_top $$($(PYTHON) scripts/design_files.py designs/fib_top_f1100.json) \
	  tb/models/fakeram_256x128.sv $(KIT_SEQ_MODEL) > $(F1100_DIR)/lint/verilator.log 2>&1
	@! grep -E '^%(Warning|Error)' $(F1100_DIR)/lint/verilator.log | grep -v asap7sc7p5t

# The grade's dispatch: the release's flow on the grade's RTL and constraints, in
# build/fib_dispatch_f1100, with the release's floorplan, pin and grid scripts.
$(eval $(call level_rules,fib_dispatch_f1100,$(F1100_RTL)))
build/fib_dispatch_f1100/stamps/synth: $(F1100_RTL)
# a grade stage also reads what the release's stage of its level reads
$(foreach stage,$(stage_names) final,$(eval fib_dispatch_f1100_$(stage)_reads := $(call stage_inputs,fib_dispatch,$(stage))))

.PHONY: synth-dispatch-f1100 place-dispatch-f1100 repair-dispatch-f1100

synth-dispatch-f1100: build/fib_dispatch_f1100/1_synth.v
place-dispatch-f1100: $(call stage_file,fib_dispatch_f1100,dpl)
repair-dispatch-f1100: $(call stage_file,fib_dispatch_f1100,repair)

# The grade's top, on the partitions' views: the revision B bank's final views, which the
# grade reuses, and the grade's dispatch, final or, for the trial, from its repair stage
# (make trial-top-f1100).
F1100_VIEW_DIR ?= build/views_f1100
F1100_BANK_VIEWS ?= $(REVB_VIEW_DIR)/fib_bank
F1100_DISPATCH_VIEWS ?= $(F1100_VIEW_DIR)/fib_dispatch_f1100
export F1100_BANK_VIEWS F1100_DISPATCH_VIEWS
F1100_TOP_VIEWS := $(foreach views,$(F1100_BANK_VIEWS) $(F1100_DISPATCH_VIEWS),$(views).lef \
  $(foreach corner,slow fast typ,$(views)_$(corner).lib $(views)_$(corner).latency))
fib_top_f1100_floorplan_built := $(F1100_TOP_VIEWS)
$(foreach stage,$(stage_names) final,$(eval fib_top_f1100_$(stage)_reads := $(call stage_inputs,fib_top,$(stage))))
fib_top_f1100_pdn_reads += signoff/fib_top_f1100.bumps.toml

$(eval $(call level_rules,fib_top_f1100,$(F1100_RTL) flow/fib_top/black_boxes.tcl))
build/fib_top_f1100/stamps/synth: $(F1100_RTL)

# Trial views of the grade's dispatch from its repair stage, one corner a session.
F1100_TRIAL_VIEWS := build/fib_top_f1100/abstracts
$(call stamp_rule,build/fib_top_f1100/stamps/views_fib_dispatch_f1100,flow/fib_top/abstract.tcl flow/common/flow.tcl \
  flow/fib_dispatch_f1100/settings.tcl flow/fib_dispatch_f1100/fib_dispatch_f1100.sdc mk/f1100.mk)

$(F1100_TRIAL_VIEWS)/fib_dispatch_f1100.lef $(F1100_TRIAL_VIEWS)/fib_dispatch_f1100_slow.lib $(F1100_TRIAL_VIEWS)/fib_dispatch_f1100_slow.latency &: \
    $(call stage_file,fib_dispatch_f1100,repair) build/fib_top_f1100/stamps/views_fib_dispatch_f1100
	@mkdir -p build/fib_top_f1100/logs
	@echo "fib_top_f1100: fib_dispatch_f1100 trial views"
	@LEVEL=fib_dispatch_f1100 CORNER=slow SOURCE=$< ABSTRACT_DIR=$(F1100_TRIAL_VIEWS) $(OPENROAD) -exit -no_init \
	  flow/fib_top/abstract.tcl > build/fib_top_f1100/logs/abstract_fib_dispatch_f1100_slow.log 2>&1 \
	  || { tail -n 30 build/fib_top_f1100/logs/abstract_fib_dispatch_f1100_slow.log; exit 1; }

$(F1100_TRIAL_VIEWS)/fib_dispatch_f1100_%.lib $(F1100_TRIAL_VIEWS)/fib_dispatch_f1100_%.latency: \
    $(call stage_file,fib_dispatch_f1100,repair) build/fib_top_f1100/stamps/views_fib_dispatch_f1100
	@mkdir -p build/fib_top_f1100/logs
	@LEVEL=fib_dispatch_f1100 CORNER=$* SOURCE=$< ABSTRACT_DIR=$(F1100_TRIAL_VIEWS) $(OPENROAD) -exit -no_init \
	  flow/fib_top/abstract.tcl > build/fib_top_f1100/logs/abstract_fib_dispatch_f1100_$*.log 2>&1 \
	  || { tail -n 30 build/fib_top_f1100/logs/abstract_fib_dispatch_f1100_$*.log; exit 1; }

.PHONY: synth-top-f1100 trial-top-f1100

synth-top-f1100: build/fib_top_f1100/1_synth.v

# the trial of the top through its clock tree and repair, on the dispatch's trial views
trial-top-f1100: $(foreach corner,slow fast typ,$(F1100_TRIAL_VIEWS)/fib_dispatch_f1100_$(corner).lib) $(F1100_TRIAL_VIEWS)/fib_dispatch_f1100.lef
	$(MAKE) --no-print-directory $(call stage_file,fib_top_f1100,repair) F1100_DISPATCH_VIEWS=$(F1100_TRIAL_VIEWS)/fib_dispatch_f1100

.DEFAULT_GOAL := $(f1100_saved_goal)
