HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# Revision B: the ECO bank's database and views, and the base top's layout with the ECO
# bank's GDS merged in. The dispatch and the top's own layout are the base's.
REVB_BANK_BUILD ?= build/fib_bank_revb
REVB_VIEW_DIR ?= build/views_revb
REVB_TOP_GDS ?= build/fib_top_revb/final.gds

# 1.1 GHz grade: the grade's bank, dispatch and top
F1100_VIEW_DIR ?= build/views_f1100
F1100_BANK_BUILD ?= build/fib_bank_f1100
F1100_DISPATCH_BUILD ?= build/fib_dispatch_f1100
F1100_TOP_BUILD ?= build/fib_top_f1100

.PHONY: handoff handoff-base handoff-revb handoff-f1100 handoff-revc handoff-check-base handoff-check-revb handoff-check-f1100 \
  handoff-check-revc

# handoff_names(level): the files of one level in a revision's folder, the top with an early
# view per corner
handoff_names = $(1).gds $(1).lef $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) \
  $(if $(filter fib_top,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner)_early.lib))

# handoff_copy(target, source)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# handoff_extract(folder, level, database, work folder): parasitics of every corner and the die
define handoff_extract
$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).spef) $(4)/die.txt &: $(3) flow/common/handoff_parasitics.tcl
	@mkdir -p $(1) $(4)
	@echo "handoff: $(2) parasitics from $(3)"
	@LEVEL=$(2) ODB=$(3) OUT_DIR=$(1) BUILD_DIR=$(4) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	  flow/common/handoff_parasitics.tcl > $(4)/parasitics.log 2>&1 || { tail -n 30 $(4)/parasitics.log; exit 1; }
endef

# handoff_sdc(folder, level, database, work folder, mode[, flow level, constraints])
define handoff_sdc
$(1)/$(2)_$(5).sdc: $(3) $(1)/$(2)_slow.spef flow/common/handoff_sdc.tcl $(or $(7),flow/$(2)/$(2).sdc)
	@mkdir -p $(4)
	@echo "handoff: $(2) $(5) constraints from $(3)"
	@LEVEL=$(or $(6),$(2)) $(if $(7),HANDOFF_SDC=$(7) )MODE=$(5) ODB=$(3) SPEF=$(1)/$(2)_slow.spef OUT=$$@ BUILD_DIR=$(4) \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/handoff_sdc.tcl > $(4)/sdc_$(5).log 2>&1 \
	  || { tail -n 30 $(4)/sdc_$(5).log; exit 1; }
endef

STA ?= sta
VIEW_SCRIPTS := flow/common/view_design.tcl flow/fib_top/fib_top.sdc

# handoff_top_view(revision, corner[, constraints]): the top's late and early Liberty views,
# written from the flat design of the revision's own netlists and parasitics of that corner,
# one corner a session, and their comparison against an independent flat session of the same
# files, both on the top's constraints unless others are given
define handoff_top_view
$(HANDOFF_DIR)/$(1)/fib_top/fib_top_$(2).lib $(HANDOFF_DIR)/$(1)/fib_top/fib_top_$(2)_early.lib &: \
    $(foreach level,$(LEVELS),$(HANDOFF_DIR)/$(1)/$(level)/$(level).v \
    $(HANDOFF_DIR)/$(1)/$(level)/$(level)_$(2).spef) flow/common/handoff_views.tcl $(if $(3),flow/common/view_design.tcl $(3),$(VIEW_SCRIPTS))
	@mkdir -p $(HANDOFF_WORK)/views_$(1)
	@echo "handoff: fib_top $(2) view of revision $(1)"
	@CORNER=$(2) $(if $(3),VIEW_SDC=$(3) )HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) BUILD_DIR=$(HANDOFF_WORK)/views_$(1)/liberty \
	  VIEW_LEVELS="$(LEVELS_TOP_FIRST)" OUT=$(HANDOFF_DIR)/$(1)/fib_top/fib_top_$(2).lib $(STA) -no_splash -no_init -threads $(NUM_CORES) -exit \
	  flow/common/handoff_views.tcl > $(HANDOFF_WORK)/views_$(1)/views_$(2).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_WORK)/views_$(1)/views_$(2).log; exit 1; }
	@tail -n 3 $(HANDOFF_WORK)/views_$(1)/views_$(2).log

$(HANDOFF_WORK)/views_$(1)/compare_$(2).txt: $(HANDOFF_DIR)/$(1)/fib_top/fib_top_$(2).lib \
    $(HANDOFF_DIR)/$(1)/fib_top/fib_top_$(2)_early.lib scripts/check_views.py scripts/check_views.tcl $(if $(3),flow/common/view_design.tcl $(3),$(VIEW_SCRIPTS))
	$(PYTHON) scripts/check_views.py --view $$< --early-view $(HANDOFF_DIR)/$(1)/fib_top/fib_top_$(2)_early.lib --folder $(HANDOFF_DIR)/$(1) --revision $(1) --corner $(2) \
	  --levels $(LEVELS_TOP_FIRST) --work $(HANDOFF_WORK)/views_$(1) --sta $(STA) --threads $(NUM_CORES)$(if $(3), --sdc $(3))
endef

LEVELS_TOP_FIRST := fib_top $(filter-out fib_top,$(LEVELS))

# base: every level from its own final database
base_dir := $(HANDOFF_DIR)/base
$(foreach level,$(LEVELS),\
  $(eval $(call handoff_copy,$(base_dir)/$(level)/$(level).gds,build/$(level)/final.gds)) \
  $(eval $(call handoff_copy,$(base_dir)/$(level)/$(level).v,build/$(level)/final.v)) \
  $(eval $(call handoff_extract,$(base_dir)/$(level),$(level),build/$(level)/final.odb,$(HANDOFF_WORK)/$(level))) \
  $(foreach mode,$(HANDOFF_MODES),\
    $(eval $(call handoff_sdc,$(base_dir)/$(level),$(level),build/$(level)/final.odb,$(HANDOFF_WORK)/$(level),$(mode)))))
$(foreach level,fib_bank fib_dispatch,\
  $(eval $(call handoff_copy,$(base_dir)/$(level)/$(level).lef,$(VIEW_DIR)/$(level).lef)) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy,$(base_dir)/$(level)/$(level)_$(corner).lib,$(VIEW_DIR)/$(level)_$(corner).lib))))
$(eval $(call handoff_copy,$(base_dir)/fib_top/fib_top.lef,$(HANDOFF_WORK)/fib_top/fib_top.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,base,$(corner))))

# the top's abstract, from its final database
$(HANDOFF_WORK)/fib_top/fib_top.lef: build/fib_top/final.odb flow/common/handoff_view_lef.tcl
	@mkdir -p $(@D)
	@LEVEL=fib_top ODB=$< OUT=$@ BUILD_DIR=$(@D) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	  flow/common/handoff_view_lef.tcl > $(@D)/lef.log 2>&1 || { tail -n 30 $(@D)/lef.log; exit 1; }

# revision B: the bank from the ECO database and its views
revb_dir := $(HANDOFF_DIR)/revb
$(eval $(call handoff_copy,$(revb_dir)/fib_bank/fib_bank.gds,$(REVB_VIEW_DIR)/fib_bank.gds))
$(eval $(call handoff_copy,$(revb_dir)/fib_bank/fib_bank.v,$(REVB_BANK_BUILD)/final.v))
$(eval $(call handoff_copy,$(revb_dir)/fib_bank/fib_bank.lef,$(REVB_VIEW_DIR)/fib_bank.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(revb_dir)/fib_bank/fib_bank_$(corner).lib,$(REVB_VIEW_DIR)/fib_bank_$(corner).lib)))
$(eval $(call handoff_extract,$(revb_dir)/fib_bank,fib_bank,$(REVB_BANK_BUILD)/final.odb,$(HANDOFF_WORK)/fib_bank_revb))
$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(revb_dir)/fib_bank,fib_bank,$(REVB_BANK_BUILD)/final.odb,$(HANDOFF_WORK)/fib_bank_revb,$(mode))))

# revision B: the dispatch is the base's, and the top's own layout, netlist, parasitics and
# constraints are the base's, with the merged GDS and views on the ECO bank's views
$(foreach name,$(call handoff_names,fib_dispatch),\
  $(eval $(call handoff_copy,$(revb_dir)/fib_dispatch/$(name),$(base_dir)/fib_dispatch/$(name))))
$(foreach name,fib_top.v $(foreach corner,$(HANDOFF_CORNERS),fib_top_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),fib_top_$(mode).sdc),\
  $(eval $(call handoff_copy,$(revb_dir)/fib_top/$(name),$(base_dir)/fib_top/$(name))))
$(eval $(call handoff_copy,$(revb_dir)/fib_top/fib_top.gds,$(REVB_TOP_GDS)))
$(eval $(call handoff_copy,$(revb_dir)/fib_top/fib_top.lef,$(HANDOFF_WORK)/fib_top/fib_top.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,revb,$(corner))))

# Manifest entries, level:file:kind:source, where kind is copy, extract (from the database),
# sdc (written from the database in the file's mode) or flat (written from the flat design of
# the revision's folder). The database and die come first.
# handoff_entries(level, database, die file, gds, netlist, lef and lib folder, revision folder of a flat view[,
# lef and lib source without its suffix, in place of the folder's or the top's default])
handoff_entries = $(1):database:path:$(2) $(1):die:path:$(3) \
  $(1):$(1).gds:copy:$(4) $(1):$(1).v:copy:$(5) \
  $(if $(7),$(1):$(1).lef:copy:$(or $(8),$(HANDOFF_WORK)/fib_top/fib_top).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(1):$(1)_$(corner).lib:flat:$(7) $(1):$(1)_$(corner)_early.lib:flat:$(7)),\
    $(1):$(1).lef:copy:$(or $(8),$(6)/$(1)).lef $(foreach corner,$(HANDOFF_CORNERS),$(1):$(1)_$(corner).lib:copy:$(or $(8),$(6)/$(1))_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(1):$(1)_$(corner).spef:extract:$(2)) \
  $(foreach mode,$(HANDOFF_MODES),$(1):$(1)_$(mode).sdc:sdc:$(2))

handoff_entries_base := \
  $(call handoff_entries,fib_bank,build/fib_bank/final.odb,$(HANDOFF_WORK)/fib_bank/die.txt,build/fib_bank/final.gds,build/fib_bank/final.v,$(VIEW_DIR)) \
  $(call handoff_entries,fib_dispatch,build/fib_dispatch/final.odb,$(HANDOFF_WORK)/fib_dispatch/die.txt,build/fib_dispatch/final.gds,build/fib_dispatch/final.v,$(VIEW_DIR)) \
  $(call handoff_entries,fib_top,build/fib_top/final.odb,$(HANDOFF_WORK)/fib_top/die.txt,build/fib_top/final.gds,build/fib_top/final.v,,$(HANDOFF_DIR)/base)
handoff_entries_revb := \
  $(call handoff_entries,fib_bank,$(REVB_BANK_BUILD)/final.odb,$(HANDOFF_WORK)/fib_bank_revb/die.txt,$(REVB_VIEW_DIR)/fib_bank.gds,$(REVB_BANK_BUILD)/final.v,$(REVB_VIEW_DIR)) \
  $(call handoff_entries,fib_dispatch,build/fib_dispatch/final.odb,$(HANDOFF_WORK)/fib_dispatch/die.txt,build/fib_dispatch/final.gds,build/fib_dispatch/final.v,$(VIEW_DIR)) \
  $(call handoff_entries,fib_top,build/fib_top/final.odb,$(HANDOFF_WORK)/fib_top/die.txt,$(REVB_TOP_GDS),build/fib_top/final.v,,$(HANDOFF_DIR)/revb)

handoff_die_revb := $(HANDOFF_WORK)/fib_bank_revb/die.txt $(HANDOFF_WORK)/fib_dispatch/die.txt $(HANDOFF_WORK)/fib_top/die.txt

# handoff_revision(revision, die files[, constraints of the levels as level=file, check options])
define handoff_revision
$(HANDOFF_DIR)/$(1)/README.txt: $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_DIR)/$(1)/$(level)/,$(call handoff_names,$(level)))) \
    $(2) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views_$(1)/compare_$(corner).txt) scripts/handoff_manifest.py$(if $(3), scripts/handoff_manifest_sdc.py)
	$(PYTHON) scripts/handoff_manifest$(if $(3),_sdc).py$(if $(3), $(addprefix --constraints=,$(3))) --revision $(1) --out $$@ \
	  $(foreach corner,$(HANDOFF_CORNERS),--comparison $(HANDOFF_WORK)/views_$(1)/compare_$(corner).txt) $(handoff_entries_$(1))

handoff-check-$(1):
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/$(1) --revision $(1) --levels $(LEVELS)$(if $(4), $(4))

handoff-$(1): $(HANDOFF_DIR)/$(1)/README.txt
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/$(1) --revision $(1) --levels $(LEVELS)$(if $(4), $(4))
endef

$(eval $(call handoff_revision,base,$(foreach level,$(LEVELS),$(HANDOFF_WORK)/$(level)/die.txt)))
$(eval $(call handoff_revision,revb,$(handoff_die_revb)))

# The 1.1 GHz grade. Each level's files come from the grade's builds and views under the cell
# names. The flow levels fib_bank_f1100, fib_dispatch_f1100 and fib_top_f1100 read the grade's
# settings and partition views.
f1100_dir := $(HANDOFF_DIR)/f1100
f1100_sdc = flow/$(1)_f1100/$(1)_f1100.sdc

# bank
$(eval $(call handoff_copy,$(f1100_dir)/fib_bank/fib_bank.gds,$(F1100_BANK_BUILD)/final.gds))
$(eval $(call handoff_copy,$(f1100_dir)/fib_bank/fib_bank.v,$(F1100_BANK_BUILD)/final.v))
$(eval $(call handoff_copy,$(f1100_dir)/fib_bank/fib_bank.lef,$(F1100_VIEW_DIR)/fib_bank_f1100.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(f1100_dir)/fib_bank/fib_bank_$(corner).lib,$(F1100_VIEW_DIR)/fib_bank_f1100_$(corner).lib)))
$(eval $(call handoff_extract,$(f1100_dir)/fib_bank,fib_bank,$(F1100_BANK_BUILD)/final.odb,$(HANDOFF_WORK)/fib_bank_f1100))
$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(f1100_dir)/fib_bank,fib_bank,$(F1100_BANK_BUILD)/final.odb,$(HANDOFF_WORK)/fib_bank_f1100,$(mode),fib_bank_f1100,$(call f1100_sdc,fib_bank))))

# dispatch
$(eval $(call handoff_copy,$(f1100_dir)/fib_dispatch/fib_dispatch.gds,$(F1100_DISPATCH_BUILD)/final.gds))
$(eval $(call handoff_copy,$(f1100_dir)/fib_dispatch/fib_dispatch.v,$(F1100_DISPATCH_BUILD)/final.v))
$(eval $(call handoff_copy,$(f1100_dir)/fib_dispatch/fib_dispatch.lef,$(F1100_VIEW_DIR)/fib_dispatch_f1100.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(f1100_dir)/fib_dispatch/fib_dispatch_$(corner).lib,$(F1100_VIEW_DIR)/fib_dispatch_f1100_$(corner).lib)))
$(eval $(call handoff_extract,$(f1100_dir)/fib_dispatch,fib_dispatch,$(F1100_DISPATCH_BUILD)/final.odb,$(HANDOFF_WORK)/fib_dispatch_f1100))
$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(f1100_dir)/fib_dispatch,fib_dispatch,$(F1100_DISPATCH_BUILD)/final.odb,$(HANDOFF_WORK)/fib_dispatch_f1100,$(mode),fib_dispatch_f1100,$(call f1100_sdc,fib_dispatch))))

# top
$(eval $(call handoff_copy,$(f1100_dir)/fib_top/fib_top.gds,$(F1100_TOP_BUILD)/final.gds))
$(eval $(call handoff_copy,$(f1100_dir)/fib_top/fib_top.v,$(F1100_TOP_BUILD)/final.v))
$(eval $(call handoff_copy,$(f1100_dir)/fib_top/fib_top.lef,$(HANDOFF_WORK)/fib_top_f1100/fib_top.lef))
$(eval $(call handoff_extract,$(f1100_dir)/fib_top,fib_top,$(F1100_TOP_BUILD)/final.odb,$(HANDOFF_WORK)/fib_top_f1100))
$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(f1100_dir)/fib_top,fib_top,$(F1100_TOP_BUILD)/final.odb,$(HANDOFF_WORK)/fib_top_f1100,$(mode),fib_top_f1100,$(call f1100_sdc,fib_top))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,f1100,$(corner),$(call f1100_sdc,fib_top))))

# the grade top's abstract, from its final database
$(HANDOFF_WORK)/fib_top_f1100/fib_top.lef: $(F1100_TOP_BUILD)/final.odb flow/common/handoff_view_lef.tcl
	@mkdir -p $(@D)
	@LEVEL=fib_top_f1100 ODB=$< OUT=$@ BUILD_DIR=$(@D) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
	  flow/common/handoff_view_lef.tcl > $(@D)/lef.log 2>&1 || { tail -n 30 $(@D)/lef.log; exit 1; }

handoff_entries_f1100 := \
  $(call handoff_entries,fib_bank,$(F1100_BANK_BUILD)/final.odb,$(HANDOFF_WORK)/fib_bank_f1100/die.txt,$(F1100_BANK_BUILD)/final.gds,$(F1100_BANK_BUILD)/final.v,,,$(F1100_VIEW_DIR)/fib_bank_f1100) \
  $(call handoff_entries,fib_dispatch,$(F1100_DISPATCH_BUILD)/final.odb,$(HANDOFF_WORK)/fib_dispatch_f1100/die.txt,$(F1100_DISPATCH_BUILD)/final.gds,$(F1100_DISPATCH_BUILD)/final.v,,,$(F1100_VIEW_DIR)/fib_dispatch_f1100) \
  $(call handoff_entries,fib_top,$(F1100_TOP_BUILD)/final.odb,$(HANDOFF_WORK)/fib_top_f1100/die.txt,$(F1100_TOP_BUILD)/final.gds,$(F1100_TOP_BUILD)/final.v,,$(HANDOFF_DIR)/f1100,$(HANDOFF_WORK)/fib_top_f1100/fib_top)

handoff_die_f1100 := $(HANDOFF_WORK)/fib_bank_f1100/die.txt $(HANDOFF_WORK)/fib_dispatch_f1100/die.txt $(HANDOFF_WORK)/fib_top_f1100/die.txt
handoff_constraints_f1100 := $(foreach level,$(LEVELS),$(level)=$(call f1100_sdc,$(level)))

$(eval $(call handoff_revision,f1100,$(handoff_die_f1100),$(handoff_constraints_f1100),--core-period 909 --view-sdc $(call f1100_sdc,fib_top)))

# Revision C: the bank from the metal-only ECO database and its views, the grade's dispatch,
# and the grade top's layout with the revision C bank's GDS merged in. Its constraints and
# views are the grade's.
REVC_BANK_BUILD ?= build/fib_bank_revc
REVC_VIEW_DIR ?= build/views_revc
REVC_TOP_GDS ?= build/fib_top_revc/final.gds
revc_dir := $(HANDOFF_DIR)/revc

$(eval $(call handoff_copy,$(revc_dir)/fib_bank/fib_bank.gds,$(REVC_BANK_BUILD)/final.gds))
$(eval $(call handoff_copy,$(revc_dir)/fib_bank/fib_bank.v,$(REVC_BANK_BUILD)/final.v))
$(eval $(call handoff_copy,$(revc_dir)/fib_bank/fib_bank.lef,$(REVC_VIEW_DIR)/fib_bank_f1100.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(revc_dir)/fib_bank/fib_bank_$(corner).lib,$(REVC_VIEW_DIR)/fib_bank_f1100_$(corner).lib)))
$(eval $(call handoff_extract,$(revc_dir)/fib_bank,fib_bank,$(REVC_BANK_BUILD)/final.odb,$(HANDOFF_WORK)/fib_bank_revc))
$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(revc_dir)/fib_bank,fib_bank,$(REVC_BANK_BUILD)/final.odb,$(HANDOFF_WORK)/fib_bank_revc,$(mode),fib_bank_f1100,$(call f1100_sdc,fib_bank))))
$(foreach name,$(call handoff_names,fib_dispatch),\
  $(eval $(call handoff_copy,$(revc_dir)/fib_dispatch/$(name),$(f1100_dir)/fib_dispatch/$(name))))
$(foreach name,$(filter-out fib_top.gds %.lib,$(call handoff_names,fib_top)),\
  $(eval $(call handoff_copy,$(revc_dir)/fib_top/$(name),$(f1100_dir)/fib_top/$(name))))
$(eval $(call handoff_copy,$(revc_dir)/fib_top/fib_top.gds,$(REVC_TOP_GDS)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,revc,$(corner),$(call f1100_sdc,fib_top))))

handoff_entries_revc := \
  $(call handoff_entries,fib_bank,$(REVC_BANK_BUILD)/final.odb,$(HANDOFF_WORK)/fib_bank_revc/die.txt,$(REVC_BANK_BUILD)/final.gds,$(REVC_BANK_BUILD)/final.v,,,$(REVC_VIEW_DIR)/fib_bank_f1100) \
  $(call handoff_entries,fib_dispatch,$(F1100_DISPATCH_BUILD)/final.odb,$(HANDOFF_WORK)/fib_dispatch_f1100/die.txt,$(F1100_DISPATCH_BUILD)/final.gds,$(F1100_DISPATCH_BUILD)/final.v,,,$(F1100_VIEW_DIR)/fib_dispatch_f1100) \
  $(call handoff_entries,fib_top,$(F1100_TOP_BUILD)/final.odb,$(HANDOFF_WORK)/fib_top_f1100/die.txt,$(REVC_TOP_GDS),$(F1100_TOP_BUILD)/final.v,,$(HANDOFF_DIR)/revc,$(HANDOFF_WORK)/fib_top_f1100/fib_top)

handoff_die_revc := $(HANDOFF_WORK)/fib_bank_revc/die.txt $(HANDOFF_WORK)/fib_dispatch_f1100/die.txt $(HANDOFF_WORK)/fib_top_f1100/die.txt

$(eval $(call handoff_revision,revc,$(handoff_die_revc),$(handoff_constraints_f1100),--core-period 909 --view-sdc $(call f1100_sdc,fib_top)))

handoff: handoff-base handoff-revb handoff-f1100 handoff-revc
