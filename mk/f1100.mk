f1100_saved_goal := $(.DEFAULT_GOAL)

# The 1.1 GHz grade (specification, 1.1 GHz grade): core_clk at 909 ps, revision B's function,
# the grade's RTL changes as a patch applied after revision B's to a fresh copy of rtl/, so
# that release 1.1's sources, netlists and layouts stay as they are.
F1100_RTL_PATCH ?= eco/f1100/rtl.patch
F1100_DIR := build/f1100
# the grade's patch adds fib_port_select.sv
F1100_RTL := $(addprefix $(F1100_DIR)/rtl/,$(notdir $(RTL_SOURCES)) fib_port_select.sv)

.PHONY: f1100-rtl f1100-lint

# the port select cell's kit model
KIT_AO_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v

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
	  tb/models/fakeram_256x128.sv $(KIT_SEQ_MODEL) $(KIT_AO_MODEL) > $(F1100_DIR)/lint/verilator.log 2>&1
	@! grep -E '^%(Warning|Error)' $(F1100_DIR)/lint/verilator.log | grep -v asap7sc7p5t

# The grade's dispatch: the release's flow on the grade's RTL and constraints, in
# build/fib_dispatch_f1100, with the release's floorplan, pin and grid scripts.
# The dispatch's synthesis follows the files of its own hierarchy, so that a change to the
# top's port logic leaves it as it is.
F1100_DISPATCH_RTL := $(shell $(PYTHON) scripts/design_files.py designs/fib_dispatch_f1100.json)
# a grade stage also reads what the release's stage of its level reads
$(foreach stage,$(stage_names) final,$(eval fib_dispatch_f1100_$(stage)_reads := $(call stage_inputs,fib_dispatch,$(stage))))
$(eval $(call level_rules,fib_dispatch_f1100,$(F1100_DISPATCH_RTL)))
build/fib_dispatch_f1100/stamps/synth: $(F1100_RTL)

# The grade's bank: the release bank's flow and scripts on the grade's RTL and constraints,
# with the revision B bank's outline, in build/fib_bank_f1100.
F1100_BANK := build/fib_bank_f1100
F1100_BANK_RTL := $(shell $(PYTHON) scripts/design_files.py designs/fib_bank_f1100.json)
$(foreach stage,$(stage_names) final,$(eval fib_bank_f1100_$(stage)_reads := $(call stage_inputs,fib_bank,$(stage))))
$(eval $(call level_rules,fib_bank_f1100,$(F1100_BANK_RTL)))
build/fib_bank_f1100/stamps/synth: $(F1100_RTL)

.PHONY: synth-bank-f1100 place-bank-f1100

synth-bank-f1100: build/fib_bank_f1100/1_synth.v
place-bank-f1100: $(call stage_file,fib_bank_f1100,dpl)

.PHONY: synth-dispatch-f1100 place-dispatch-f1100 repair-dispatch-f1100

synth-dispatch-f1100: build/fib_dispatch_f1100/1_synth.v
place-dispatch-f1100: $(call stage_file,fib_dispatch_f1100,dpl)
repair-dispatch-f1100: $(call stage_file,fib_dispatch_f1100,repair)

# The grade's top, on the partitions' views: the grade's bank and dispatch, final or, for the
# trial, the dispatch from its repair stage (make trial-top-f1100).
F1100_VIEW_DIR ?= build/views_f1100
F1100_BANK_VIEWS ?= $(F1100_VIEW_DIR)/fib_bank_f1100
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
$(eval $(call stamp_rule,build/fib_top_f1100/stamps/views_fib_dispatch_f1100,flow/fib_top/abstract.tcl flow/common/flow.tcl \
  flow/fib_dispatch_f1100/settings.tcl flow/fib_dispatch_f1100/fib_dispatch_f1100.sdc mk/f1100.mk))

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

# f1100_route_rules(level, design): fill, final database, DEF, netlist, parasitics, SDC and
# the GDS, whose top cell keeps the design's name
define f1100_route_rules
$(call stamp_rule,build/$(1)/stamps/final,$(call stage_inputs,$(1),final))

build/$(1)/final.odb: $(call stage_file,$(1),drt) build/$(1)/stamps/final
	@echo "$(1): final"
	@LEVEL=$(1) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(call stage_script,$(1),final) \
	  > build/$(1)/logs/final.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/final.log; exit 1; }
	@grep -E '^(flow|backend|clock): ' build/$(1)/logs/final.log || true
build/$(1)/final.v build/$(1)/final.def build/$(1)/final.spef build/$(1)/final.sdc: build/$(1)/final.odb ;
endef

$(eval $(call f1100_route_rules,fib_bank_f1100))
$(eval $(call f1100_route_rules,fib_dispatch_f1100))
$(eval $(call f1100_route_rules,fib_top_f1100))

build/fib_bank_f1100/final.gds: build/fib_bank_f1100/final.odb flow/common/stream.py
	@echo "fib_bank_f1100: gds"
	@$(PYTHON_EXE) flow/common/stream.py --def build/fib_bank_f1100/final.def --top fib_bank \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEFS) $(SRAM_LEF) --gds $(CELL_GDS) \
	  --black-box 'fakeram_256x128' --out $@ > build/fib_bank_f1100/logs/gds.log 2>&1 \
	  || { tail -n 30 build/fib_bank_f1100/logs/gds.log; exit 1; }

build/fib_dispatch_f1100/final.gds: build/fib_dispatch_f1100/final.odb flow/common/stream.py
	@echo "fib_dispatch_f1100: gds"
	@$(PYTHON_EXE) flow/common/stream.py --def build/fib_dispatch_f1100/final.def --top fib_dispatch \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEFS) --gds $(CELL_GDS) --out $@ \
	  > build/fib_dispatch_f1100/logs/gds.log 2>&1 || { tail -n 30 build/fib_dispatch_f1100/logs/gds.log; exit 1; }

# views of the grade's partitions for its top, one corner a session, as the release's are made
define f1100_view_rules
$(F1100_VIEW_DIR)/$(1).lef $(F1100_VIEW_DIR)/$(1)_slow.lib $(F1100_VIEW_DIR)/$(1)_slow.latency &: build/$(1)/final.odb flow/common/views.tcl
	@mkdir -p $(F1100_VIEW_DIR)
	@LEVEL=$(1) CORNER=slow VIEW_DIR=$(F1100_VIEW_DIR) $(OPENROAD) -exit -no_init flow/common/views.tcl \
	  > build/$(1)/logs/views_slow.log 2>&1 || { tail -n 30 build/$(1)/logs/views_slow.log; exit 1; }

$(F1100_VIEW_DIR)/$(1)_%.lib $(F1100_VIEW_DIR)/$(1)_%.latency: build/$(1)/final.odb flow/common/views.tcl
	@mkdir -p $(F1100_VIEW_DIR)
	@LEVEL=$(1) CORNER=$$* VIEW_DIR=$(F1100_VIEW_DIR) $(OPENROAD) -exit -no_init flow/common/views.tcl \
	  > build/$(1)/logs/views_$$*.log 2>&1 || { tail -n 30 build/$(1)/logs/views_$$*.log; exit 1; }
endef

$(eval $(call f1100_view_rules,fib_bank_f1100))
$(eval $(call f1100_view_rules,fib_dispatch_f1100))
$(foreach level,fib_bank_f1100 fib_dispatch_f1100,$(foreach suffix,gds v spef sdc,\
  $(eval $(F1100_VIEW_DIR)/$(level).$(suffix): build/$(level)/final.$(suffix) ; @mkdir -p $(F1100_VIEW_DIR) && cp $$< $$@)))

F1100_DISPATCH_FILES := $(foreach suffix,lef gds v spef sdc,$(F1100_VIEW_DIR)/fib_dispatch_f1100.$(suffix)) \
  $(foreach corner,slow fast typ,$(F1100_VIEW_DIR)/fib_dispatch_f1100_$(corner).lib $(F1100_VIEW_DIR)/fib_dispatch_f1100_$(corner).latency)
F1100_BANK_FILES := $(foreach suffix,lef gds v spef sdc,$(F1100_VIEW_DIR)/fib_bank_f1100.$(suffix)) \
  $(foreach corner,slow fast typ,$(F1100_VIEW_DIR)/fib_bank_f1100_$(corner).lib $(F1100_VIEW_DIR)/fib_bank_f1100_$(corner).latency)

# the top's GDS with the revision B bank and the grade's dispatch merged in
build/fib_top_f1100/final.gds: build/fib_top_f1100/final.odb $(F1100_VIEW_DIR)/fib_bank_f1100.lef build/fib_bank_f1100/final.gds \
    $(F1100_VIEW_DIR)/fib_dispatch_f1100.lef build/fib_dispatch_f1100/final.gds flow/common/stream.py flow/fib_top/place_blocks.py
	@echo "fib_top_f1100: gds"
	@$(PYTHON_EXE) flow/common/stream.py --def build/fib_top_f1100/final.def --top fib_top \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEFS) $(SRAM_LEF) $(F1100_VIEW_DIR)/fib_bank_f1100.lef \
	  $(F1100_VIEW_DIR)/fib_dispatch_f1100.lef --gds $(CELL_GDS) build/fib_bank_f1100/final.gds build/fib_dispatch_f1100/final.gds \
	  --black-box 'fakeram_256x128' --out $@ > build/fib_top_f1100/logs/gds.log 2>&1 \
	  || { tail -n 30 build/fib_top_f1100/logs/gds.log; exit 1; }
	@$(PYTHON_EXE) flow/fib_top/place_blocks.py --def build/fib_top_f1100/final.def --gds $@ --top fib_top \
	  --blocks fib_bank fib_dispatch >> build/fib_top_f1100/logs/gds.log 2>&1 \
	  || { tail -n 30 build/fib_top_f1100/logs/gds.log; rm -f $@; exit 1; }

.PHONY: route-bank-f1100 route-dispatch-f1100 views-f1100 route-top-f1100 signoff-bank-f1100 signoff-dispatch-f1100 signoff-top-f1100

route-bank-f1100: build/fib_bank_f1100/final.gds
route-dispatch-f1100: build/fib_dispatch_f1100/final.gds
views-f1100: $(F1100_BANK_FILES) $(F1100_DISPATCH_FILES)
route-top-f1100: build/fib_top_f1100/final.gds

# sign-off of the grade's bank, dispatch and top
signoff-bank-f1100: build/fib_bank_f1100/final.gds $(F1100_RTL)
	$(SIGNOFF) run signoff/fib_bank_f1100.toml -j $(PARTITION_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fib_bank_f1100

signoff-dispatch-f1100: build/fib_dispatch_f1100/final.gds $(F1100_RTL)
	$(SIGNOFF) run signoff/fib_dispatch_f1100.toml -j $(PARTITION_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fib_dispatch_f1100

signoff-top-f1100: build/fib_top_f1100/final.gds $(F1100_BANK_FILES) $(F1100_DISPATCH_FILES) $(F1100_RTL)
	$(SIGNOFF) run signoff/fib_top_f1100.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fib_top_f1100

# layout pictures of the grade's routed dispatch and top, the top drawn with its partitions
.PHONY: pictures-f1100
pictures-f1100: build/fib_bank_f1100/final.odb build/fib_dispatch_f1100/final.odb build/fib_top_f1100/final.odb
	@mkdir -p build/pictures
	ODB=build/fib_dispatch_f1100/final.odb PNG=build/pictures/fib_dispatch_f1100_routed.png \
	  $(OPENROAD) -exit -no_init scripts/layout_png.tcl
	ODB=build/fib_top_f1100/final.odb PNG=build/pictures/fib_top_f1100_routed.png \
	  PARTITIONS="fib_bank=build/fib_bank_f1100/final.odb fib_dispatch=build/fib_dispatch_f1100/final.odb" \
	  $(OPENROAD) -exit -no_init scripts/layout_png.tcl

.DEFAULT_GOAL := $(f1100_saved_goal)
