NUM_CORES ?= 6
OPENROAD ?= openroad
export NUM_CORES

# stages after synthesis, numbered from the list in flow/common/flow.tcl
stage_names := $(shell sed -n 's/^set stages {synth \(.*\)}$$/\1/p' flow/common/flow.tcl)
FLOW_STAGES := $(join $(addsuffix _,$(shell seq 2 $(words x $(stage_names)))),$(stage_names))
FLOW_INPUTS := 1_synth.v $(addsuffix .odb,$(filter-out $(lastword $(FLOW_STAGES)),$(FLOW_STAGES)))

# stage_file(level, stage name)
stage_file = build/$(1)/$(filter %_$(2),$(FLOW_STAGES)).odb

# A stage is redone when the content of a committed file that it reads changes. Every
# checkout dates its files anew while build/ persists, so dates alone would redo it all.
# The stamp of a stage holds the hashes of those files and is rewritten only when they
# differ, and the stage depends on its stamp and on the previous stage's output.
.PHONY: FORCE
FORCE:

# stamp_rule(stamp, files)
define stamp_rule
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# level scripts that a stage sources besides its own, where the level has them
stage_scripts_floorplan := port_order outline
stage_scripts_pins := port_order outline
stage_scripts_macros := outline
stage_scripts_gpl := place
stage_scripts_dpl := place
stage_scripts_cts := place
stage_scripts_stitch := place
stage_scripts_repair := place
stage_scripts_final := final_eco

# reads across levels: the dispatch takes its height and pin order from the bank
fib_dispatch_floorplan_reads := flow/fib_bank/port_order.tcl flow/fib_bank/settings.tcl
fib_dispatch_pins_reads := $(fib_dispatch_floorplan_reads)

stage_name = $(lastword $(subst _, ,$(1)))

# stage_script(level, stage name): a level's own script of the whole stage, where it has
# one in place of the common script (the top's clock tree)
stage_script = $(firstword $(wildcard flow/$(1)/$(2)_stage.tcl) flow/common/$(2).tcl)

# stage_inputs(level, stage name): the stage's script with the common scripts it sources,
# the level's settings, SDC and scripts
stage_inputs = $(call stage_script,$(1),$(2)) \
  $(shell sed -n 's|^source \(flow/common/[a-z_]*\.tcl\)$$|\1|p' $(call stage_script,$(1),$(2)) 2>/dev/null) \
  flow/$(1)/settings.tcl $(wildcard flow/$(1)/*.sdc) \
  $(wildcard $(patsubst %,flow/$(1)/%.tcl,$(2) $(stage_scripts_$(2)))) $($(1)_$(2)_reads)

# stage_rule(level, numbered stage, previous output)
define stage_rule
$(call stamp_rule,build/$(1)/stamps/$(call stage_name,$(2)),$(call stage_inputs,$(1),$(call stage_name,$(2))))

build/$(1)/$(2).odb: build/$(1)/$(3) build/$(1)/stamps/$(call stage_name,$(2)) $($(1)_$(call stage_name,$(2))_built)
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(call stage_name,$(2))"
	@LEVEL=$(1) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(call stage_script,$(1),$(call stage_name,$(2))) \
	  > build/$(1)/logs/$(call stage_name,$(2)).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(call stage_name,$(2)).log; exit 1; }
	@grep '^flow: ' build/$(1)/logs/$(call stage_name,$(2)).log || true
endef

# level_rules(level, synthesis sources)
define level_rules
$(call stamp_rule,build/$(1)/stamps/synth,$(2) flow/$(1)/config.mk flow/common/synth.sh $(wildcard flow/$(1)/*.sdc))

build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@echo "$(1): synth"
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@rm -f build/$(1)/reports/summary.tsv
	@flow/common/synth.sh $(1) > build/$(1)/logs/synth_make.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/synth_make.log; exit 1; }
	@grep -m1 -A0 'cells$$$$' build/$(1)/reports/synth_stat.txt || true

$(foreach i,$(shell seq $(words $(FLOW_STAGES))),$(call stage_rule,$(1),$(word $(i),$(FLOW_STAGES)),$(word $(i),$(FLOW_INPUTS)))
)
endef

RTL_SOURCES := $(wildcard rtl/*.sv)

$(eval $(call level_rules,fib_bank,$(RTL_SOURCES)))
$(eval $(call level_rules,fib_dispatch,$(RTL_SOURCES)))

.PHONY: synth-bank place-bank cts-bank synth-dispatch place-dispatch cts-dispatch ci-bank

synth-bank: build/fib_bank/1_synth.v
place-bank: $(call stage_file,fib_bank,dpl)
cts-bank: $(call stage_file,fib_bank,cts)
synth-dispatch: build/fib_dispatch/1_synth.v
place-dispatch: $(call stage_file,fib_dispatch,dpl)
cts-dispatch: $(call stage_file,fib_dispatch,cts)

# Synthesis, floorplan and global placement of the bank. Every stage stops on an SDC warning
# or a check_setup finding; the macro, pin and supply checks run where their objects appear.
ci-bank: $(call stage_file,fib_bank,gpl)
	@python3 scripts/vt_share.py build/fib_bank/1_synth.v --max-pct 25
	@ODB=$< MAX_PCT=53 $(OPENROAD) -exit -no_init scripts/utilization.tcl
