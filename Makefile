# Daejeon-ATTN build (targets in README.rst); stages redo when their inputs' content changes

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Placement and repair results depend on the thread count, so it is fixed.
NUM_CORES := 8

BUILD_DIR ?= $(CURDIR)/build
LEVELS := attn_tile daejeon_attn

# Speed grades: 1.5 GHz (667 ps) and 1.41 GHz (709 ps). Each level has one
# layout, closed at the 1.5 GHz grade, and a sign-off configuration for each
# grade (signoff/LEVEL_1500.toml and signoff/LEVEL.toml) with the grade's own
# constraints.
GRADES := 1500 1410
FLOW_GRADE := 1500
grade_suffix_1500 := _1500
grade_suffix_1410 :=
# configuration and constraints name of a level (1) at a grade (2)
grade_name = $(1)$(grade_suffix_$(2))

# Each level's final layout is the one after its timing ECO (flow/common/eco.mk).
$(foreach level,$(LEVELS),$(eval $(level)_FINAL := $(BUILD_DIR)/$(level)/eco/results))

# The top takes the tile as a hardened block, by its abstract, beside the SRAMs.
SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
daejeon_attn_BLACKBOXES := attn_tile
daejeon_attn_MACRO_LIBS := $(BUILD_DIR)/attn_tile/views/attn_tile_ss.lib $(SRAM_LIBS)
daejeon_attn_LAYOUT_VIEWS := $(foreach view,attn_tile.lef attn_tile_ss.lib attn_tile_ff.lib,$(BUILD_DIR)/attn_tile/views/$(view))
# the top's GDS takes in the tile's
daejeon_attn_GDS_INPUTS := $(attn_tile_FINAL)/6_final.gds

# How far each level's flow goes: through the final layout once it routes, else placement
attn_tile_LAST_STAGE := final
daejeon_attn_LAST_STAGE := final

# The tile's views for the top come from its routed layout. Sign-off reads
# all three corners of them.
attn_tile_ABSTRACT_STAGE := 6_final
daejeon_attn_ABSTRACT_STAGE := 6_final
daejeon_attn_SIGNOFF_VIEWS = $(foreach corner,ss ff tt,$(BUILD_DIR)/attn_tile/views/attn_tile_$(corner).lib)

# The top's hand-off views time on sign-off's extraction of its final layout:
# the router's own extraction read hold at FF on the stream inputs 5 ps worse
# than sign-off (make sta-handoff, run r15). The tile's hand-off views are the
# ones that the top's layout and sign-off read.
daejeon_attn_HANDOFF_EXTRACTION := signoff

# The top's timing ECO aims 1 ps above the setup target: with both corners in
# one session the port budgets count from one register for both, where
# sign-off takes each corner's own, and the ECO read the stream inputs' setup
# 0.4 to 0.5 ps better than a session with the slow corner alone. It ends by
# taking SLVT cells with 10 ps of setup slack or more back to LVT
# (flow/common/eco.tcl), then slows the data cells of stream input paths
# whose hold at FF reads under 6 ps, 1 ps over the aim of 5 ps on every port,
# while their setup stays at 2 ps or more. The flow pads those paths to a
# low aim, so that this step makes the last few ps of hold in small steps.
# The tile's ECO is left as released.
daejeon_attn_ECO_ARGS := SETUP_SLACK_MARGIN=6 ECO_LEAKAGE_FLOOR=10 ECO_PORT_HOLD_MARGIN=6 ECO_PORT_SETUP_FLOOR=2

# Constraints of the functional mode that sign-off, the own timing checks and
# the hand-off read beside the level's SDC, and the flow does not: the
# lockup latches' setup, which the flow's repair still closes where it can,
# and which the layout's keys then need not follow.
daejeon_attn_FUNC_EXTRA_SDC := constraints/daejeon_attn.lockup.sdc

# Flop with Q and no scan twin; the platform's list is kept.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: all
all: $(foreach level,$(LEVELS),$(level)-$($(level)_LAST_STAGE))

rtl_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

# Stage keys. A stage's key is the digest of everything that it reads: its
# own hooks, the level's settings and included .mk files, the constraints,
# the tool and stock-flow settings below, the platform and stock-flow files
# (keys/flow), the macro and tile views, and the database or netlist of the
# stage before it by content. RESULT.key stores the key that a result was made
# under and the result's own digest. A stage is redone when either differs,
# whatever the files' dates, so a result left by another build or copied in
# is never taken for this one. Thread counts are pinned in NUM_CORES, and a
# missing input stops the build.

# The constraints source sign-off's SDC helper by its path, and the GDS
# stage runs KLayout.
SDC_HELPER := /opt/signoff/sdc.tcl
FLOW_KEY := $(BUILD_DIR)/keys/flow
$(FLOW_KEY): FORCE
	@mkdir -p $(dir $@)
	@{ find -L $(FLOW_HOME)/platforms/asap7 $(FLOW_HOME)/scripts $(FLOW_HOME)/util -type f -print0 | sort -z | xargs -0 sha256sum; \
	  sha256sum $(FLOW_HOME)/Makefile $(TOOL_EXES) $(SDC_HELPER) && klayout -v; } | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# key_rule: key file, files read, settings, stage result
define key_rule
$(1): $(FLOW_KEY) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) $(FLOW_KEY) > $$@.sums
	@{ cat $$@.sums; echo '$(3)'; } | sha256sum > $$@.new
	@rm $$@.sums
	@if test -e $(4) && { cat $$@.new; sha256sum < $(4); } | cmp -s - $(4).key; \
	 then mv $$@.new $$@; touch -r $(4) $$@; else mv $$@.new $$@; fi
endef

define level_rules
$(1)_BUILD := $(BUILD_DIR)/$(1)
$(1)_RESULTS := $$($(1)_BUILD)/results
$(1)_RTL ?= $$(call rtl_files,$(1))
$(1)_SDC := constraints/$$(call grade_name,$(1),$$(FLOW_GRADE)).func.sdc
$(1)_CONFIG := flow/$(1)/config.mk

$(1)_ORFS_ARGS = --no-print-directory -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$$($(1)_CONFIG) PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$$($(1)_BUILD) RESULTS_DIR=$$($(1)_RESULTS) LOG_DIR=$$($(1)_BUILD)/logs \
	REPORTS_DIR=$$($(1)_BUILD)/reports OBJECTS_DIR=$$($(1)_BUILD)/objects \
	NUM_CORES=$$(NUM_CORES) DONT_USE_CELLS='$$(FLOW_DONT_USE)' BUILD_DIR=$$(BUILD_DIR) $$(ORFS_TOOL_VARS) $$(call orfs_level_vars,$(1))
$(1)_ORFS = $$(MAKE) -j1 $$($(1)_ORFS_ARGS)
$(1)_SETTINGS = $$(subst ','"'"',$$($(1)_ORFS_ARGS))

# Files that every layout stage reads: settings, constraints, tile and SRAM views
$(1)_LAYOUT_INPUTS = $$($(1)_CONFIG) $$(wildcard flow/$(1)/*.mk) $$($(1)_SDC) tools/tools.mk $$($(1)_LAYOUT_VIEWS)

# Hooks of each stage, with the files that they source
$(1)_FLOORPLAN_HOOKS := $$(wildcard flow/$(1)/floorplan*.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl flow/$(1)/macros.tcl) flow/common/scan_swap.tcl flow/common/dont_use.tcl
$(1)_PLACE_HOOKS := $$(wildcard flow/$(1)/pins.tcl flow/$(1)/scan_stitch.tcl flow/$(1)/port_flops.tcl flow/$(1)/port_registers.tcl flow/$(1)/place_finish.tcl) flow/common/scan_stitch.tcl flow/common/place_repair.tcl flow/common/spare_cells.tcl flow/common/spares.tcl
$(1)_CTS_HOOKS := $$(wildcard flow/$(1)/cts*.tcl flow/$(1)/scan_reorder.tcl flow/$(1)/port_registers.tcl) flow/common/cts_setup.tcl flow/common/cts_repair.tcl flow/common/scan_reorder.tcl flow/common/scan_trace.tcl
$(1)_ROUTE_HOOKS := tools/route_repair.tcl $$(wildcard flow/$(1)/route_*.tcl flow/$(1)/port_registers.tcl)
$(1)_FINAL_HOOKS := $$(wildcard flow/$(1)/final_report.tcl)

# stage keys: key, files read, stage result
$(1)_SYNTH_INPUTS = $$($(1)_RTL) $$($(1)_SDC) $$(wildcard designs/$(1).json) tools/synth.tcl tools/tools.mk $$($(1)_MACRO_LIBS)
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/synth,$$($(1)_SYNTH_INPUTS),$$($(1)_RTL) $$(NUM_CORES) $$($(1)_BLACKBOXES),$$($(1)_RESULTS)/1_synth.v))
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/import,$$($(1)_RESULTS)/1_synth.v $$($(1)_LAYOUT_INPUTS),$$($(1)_SETTINGS),$$($(1)_RESULTS)/1_synth.odb))
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/floorplan,$$($(1)_RESULTS)/1_synth.odb $$($(1)_LAYOUT_INPUTS) $$($(1)_FLOORPLAN_HOOKS),$$($(1)_SETTINGS),$$($(1)_RESULTS)/2_floorplan.odb))
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/place,$$($(1)_RESULTS)/2_floorplan.odb $$($(1)_LAYOUT_INPUTS) $$($(1)_PLACE_HOOKS),$$($(1)_SETTINGS),$$($(1)_RESULTS)/3_place.odb))
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/cts,$$($(1)_RESULTS)/3_place.odb $$($(1)_LAYOUT_INPUTS) $$($(1)_CTS_HOOKS),$$($(1)_SETTINGS),$$($(1)_RESULTS)/4_cts.odb))
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/grt,$$($(1)_RESULTS)/4_cts.odb $$($(1)_LAYOUT_INPUTS),$$($(1)_SETTINGS),$$($(1)_RESULTS)/5_1_grt.odb))
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/route,$$($(1)_RESULTS)/5_1_grt.odb $$($(1)_LAYOUT_INPUTS) $$($(1)_ROUTE_HOOKS),$$($(1)_SETTINGS),$$($(1)_RESULTS)/5_route.odb))
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/final,$$($(1)_RESULTS)/5_route.odb $$($(1)_LAYOUT_INPUTS) $$($(1)_FINAL_HOOKS),$$($(1)_SETTINGS),$$($(1)_RESULTS)/6_final.odb))
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/gds,$$($(1)_RESULTS)/6_final.odb $$($(1)_LAYOUT_INPUTS) $$($(1)_GDS_INPUTS),$$($(1)_SETTINGS),$$($(1)_RESULTS)/6_final.gds))

# Each stage is made after the stage before it (order only, since its key
# holds that result's content) and stores its key beside its result.
# synthesis
$$($(1)_RESULTS)/1_synth.v: $$($(1)_BUILD)/keys/synth | $$($(1)_MACRO_LIBS)
	@test -n '$$($(1)_RTL)' || { echo "designs/$(1).json lists no RTL"; exit 1; }
	mkdir -p $$($(1)_BUILD)/synth $$($(1)_RESULTS)
	DESIGN_NAME=$(1) RTL_FILES='$$($(1)_RTL)' SDC_FILE=$$($(1)_SDC) SYNTH_DIR=$$($(1)_BUILD)/synth \
	  NUM_CORES=$$(NUM_CORES) MACRO_LIBS='$$($(1)_MACRO_LIBS)' SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' \
	  $$(run_synthesis) > $$($(1)_BUILD)/synth/synth.log 2>&1 || { tail -20 $$($(1)_BUILD)/synth/synth.log; exit 1; }
	cp $$($(1)_BUILD)/synth/$(1).v $$@
	{ cat $$<; sha256sum < $$@; } > $$@.key

$$($(1)_BUILD)/keys/synth: | $$($(1)_MACRO_LIBS)
$$($(1)_BUILD)/keys/import: | $$($(1)_RESULTS)/1_synth.v $$($(1)_LAYOUT_VIEWS)
$$($(1)_RESULTS)/1_synth.odb: $$($(1)_BUILD)/keys/import
	cp $$($(1)_RESULTS)/1_synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) do-1_synth
	{ cat $$<; sha256sum < $$@; } > $$@.key

# layout stages
$$($(1)_BUILD)/keys/floorplan: | $$($(1)_RESULTS)/1_synth.odb
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_BUILD)/keys/floorplan
	$$($(1)_ORFS) do-floorplan
	{ cat $$<; sha256sum < $$@; } > $$@.key

$$($(1)_BUILD)/keys/place: | $$($(1)_RESULTS)/2_floorplan.odb
$$($(1)_RESULTS)/3_place.odb: $$($(1)_BUILD)/keys/place
	$$($(1)_ORFS) do-place
	{ cat $$<; sha256sum < $$@; } > $$@.key

$$($(1)_BUILD)/keys/cts: | $$($(1)_RESULTS)/3_place.odb
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_BUILD)/keys/cts
	$$($(1)_ORFS) do-cts
	{ cat $$<; sha256sum < $$@; } > $$@.key

# global route alone, to judge a change before detailed routing
$$($(1)_BUILD)/keys/grt: | $$($(1)_RESULTS)/4_cts.odb
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_BUILD)/keys/grt
	$$($(1)_ORFS) do-5_1_grt
	{ cat $$<; sha256sum < $$@; } > $$@.key

$$($(1)_BUILD)/keys/route: | $$($(1)_RESULTS)/5_1_grt.odb
$$($(1)_RESULTS)/5_route.odb: $$($(1)_BUILD)/keys/route
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	{ cat $$<; sha256sum < $$@; } > $$@.key

$$($(1)_BUILD)/keys/final: | $$($(1)_RESULTS)/5_route.odb
$$($(1)_RESULTS)/6_final.odb: $$($(1)_BUILD)/keys/final
	$$($(1)_ORFS) do-finish
	{ cat $$<; sha256sum < $$@; } > $$@.key

$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/6_final.odb

$$($(1)_BUILD)/keys/gds: | $$($(1)_RESULTS)/6_final.odb $$($(1)_GDS_INPUTS)
$$($(1)_RESULTS)/6_final.gds: $$($(1)_BUILD)/keys/gds
	$$($(1)_ORFS) do-gds
	{ cat $$<; sha256sum < $$@; } > $$@.key

# abstract for the level above, from ABSTRACT_STAGE (an estimate before the tree)
$(1)_VIEWS := $$($(1)_BUILD)/views
$(1)_ABSTRACT_STAGE ?= 3_place
$(1)_ROUTED = $$(if $$(filter 5_route 6_%,$$($(1)_ABSTRACT_STAGE)),1,0)
$(1)_ABSTRACT_DB = $$(if $$(filter 6_final,$$($(1)_ABSTRACT_STAGE)),$$($(1)_FINAL),$$($(1)_RESULTS))/$$($(1)_ABSTRACT_STAGE).odb
$$($(1)_VIEWS)/view.sdc: $$($(1)_SDC)
	mkdir -p $$(dir $$@)
	grep -v set_driving_cell $$< > $$@

# extracted parasitics of the routed level at each corner's RC model
.PRECIOUS: $$($(1)_VIEWS)/$(1)_%.spef
$$($(1)_VIEWS)/$(1)_%.spef: $$($(1)_ABSTRACT_DB) flow/common/extract.tcl
	mkdir -p $$(dir $$@)
	DATABASE=$$< RC_MODEL=$$(RC_MODEL_$$*) RC_RULES=$$(RC_RULES) SPEF_FILE=$$@ \
	  $$(run_layout_script) flow/common/extract.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }

$$($(1)_VIEWS)/$(1)_%.lib: $$($(1)_ABSTRACT_DB) $$($(1)_VIEWS)/view.sdc flow/common/abstract.tcl \
  $$(subst _ss.lib,_%.lib,$$($(1)_MACRO_LIBS)) $$(if $$(filter 1,$$($(1)_ROUTED)),$$($(1)_VIEWS)/$(1)_%.spef)
	env DESIGN_NAME=$(1) VIEW_CORNER=$$(shell echo $$* | tr a-z A-Z) DATABASE=$$< VIEW_SDC=$$($(1)_VIEWS)/view.sdc \
	  VIEW_MACRO_LIBS='$$(subst _ss.lib,_$$*.lib,$$($(1)_MACRO_LIBS))' VIEW_SPEF=$$($(1)_VIEWS)/$(1)_$$*.spef \
	  CLOCK_TREE_BUILT=$$(if $$(filter 4_% 5_% 6_%,$$($(1)_ABSTRACT_STAGE)),1,0) VIEW_LIB=$$@ ROUTED=$$($(1)_ROUTED) \
	  $$(if $$(filter ss,$$*),VIEW_LEF=$$($(1)_VIEWS)/$(1).lef) \
	  $$(run_layout_script) flow/common/abstract.tcl > $$($(1)_VIEWS)/$$*.log 2>&1 || { tail $$($(1)_VIEWS)/$$*.log; exit 1; }

$$($(1)_VIEWS)/$(1).lef: $$($(1)_VIEWS)/$(1)_ss.lib

# CI's checks of the last stage: constraints, supplies, macros, routing, slack
$(1)_CHECK_STAGE := $$(if $$(filter final,$$($(1)_LAST_STAGE)),6_final,3_place)
$(1)_FLOW_CHECK := $$($(1)_BUILD)/reports/flow_check.txt
$$($(1)_FLOW_CHECK): $$($(1)_RESULTS)/$$($(1)_CHECK_STAGE).odb flow/common/flow_check.tcl flow/common/spares.tcl
	$$($(1)_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/flow_check.tcl RUN_LOG_NAME_STEM=flow_check \
	  FLOW_CHECK_STAGE=$$($(1)_CHECK_STAGE) FLOW_CHECK_REPORT=$$@.new > /dev/null
	mv $$@.new $$@

# netlist of the placed layout, for the equivalence check of a level that ends there
$$($(1)_RESULTS)/3_place.v: $$($(1)_RESULTS)/3_place.odb flow/common/write_netlist.tcl
	DATABASE=$$< NETLIST_FILE=$$@ $$(run_layout_script) flow/common/write_netlist.tcl > $$($(1)_BUILD)/logs/write_netlist.log 2>&1

$$($(1)_RESULTS)/6_final.v: $$($(1)_RESULTS)/6_final.odb

# CI: the flow as far as it goes, held to its rules
.PHONY: ci-flow-$(1) early-$(1)
ci-flow-$(1): $$($(1)_FLOW_CHECK)
	python3 scripts/check_flow.py $(1) --report $$($(1)_FLOW_CHECK)

# sign-off's early run on the placed DEF, at the grade that the flow closes
early-$(1): $$($(1)_RESULTS)/3_place.def $$($(1)_SIGNOFF_VIEWS)
	signoff run signoff/$$(call grade_name,$(1),$$(FLOW_GRADE)).toml --early $$< --out $$(BUILD_DIR)/signoff/$(1).early

# placed DEF for the early sign-off run
$$($(1)_RESULTS)/3_place.def: $$($(1)_RESULTS)/3_place.odb flow/common/write_def.tcl
	DATABASE=$$< DEF_FILE=$$@ $$(run_layout_script) flow/common/write_def.tcl

.PHONY: $(1)-flow-check $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds $(1)-placed-def $(1)-abstract
$(1)-synth: $$($(1)_RESULTS)/1_synth.odb
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_RESULTS)/6_final.odb
$(1)-gds: $$($(1)_RESULTS)/6_final.gds
$(1)-flow-check: $$($(1)_FLOW_CHECK)
$(1)-placed-def: $$($(1)_RESULTS)/3_place.def
$(1)-abstract: $$(foreach corner,ss ff tt,$$($(1)_VIEWS)/$(1)_$$(corner).lib)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Hand-off views of each level's final layout in build/LEVEL/handoff: GDS
# (the top's with the tiles in it), LEF, Liberty at SS, FF and TT on the
# corner's extracted SPEF, SPEF at SS (max RC) and FF (min RC), the netlist
# for timing and the one with physical cells and supplies for LVS, and the
# constraints of each mode at each grade (LEVEL.MODE.sdc, LEVEL_1500.MODE.sdc)
# with port delays resolved on the built tree. The Liberty models hold no
# clock period, so one set serves both grades.
# ASAP7's extraction rules hold one RC model, so every corner takes model 0.
RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
RC_MODEL_ss := 0
RC_MODEL_ff := 0
RC_MODEL_tt := 0

define handoff_rules
$(1)_HANDOFF := $$($(1)_BUILD)/handoff
$(1)_HANDOFF_TIMING := $$(foreach corner,ss ff tt,$(1)_$$(corner).lib) $(1)_ss.spef $(1)_ff.spef
$(1)_HANDOFF_VIEWS := $$(if $$(filter signoff,$$($(1)_HANDOFF_EXTRACTION)),,$$($(1)_HANDOFF_TIMING)) $(1).lef
$(1)_HANDOFF_SDCS := $$(foreach grade,$$(GRADES),$$(foreach mode,func shift,$$(call grade_name,$(1),$$(grade)).$$(mode).sdc))
$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_HANDOFF)/,$(1).gds $(1).v $(1).lvs.v $$($(1)_HANDOFF_SDCS) $$($(1)_HANDOFF_TIMING) $(1).lef)
$(1)_HANDOFF_SDC_SPEF := $$(addprefix $$(if $$(filter signoff,$$($(1)_HANDOFF_EXTRACTION)),$$($(1)_HANDOFF),$$($(1)_VIEWS))/$(1)_,ss.spef ff.spef)

$$($(1)_HANDOFF)/$(1).gds: $$($(1)_FINAL)/6_final.gds
	mkdir -p $$(@D)
	ln -f $$< $$@

$$(addprefix $$($(1)_HANDOFF)/,$$($(1)_HANDOFF_VIEWS)): $$($(1)_HANDOFF)/%: $$($(1)_VIEWS)/%
	mkdir -p $$(@D)
	ln -f $$< $$@

# A level whose HANDOFF_EXTRACTION is signoff hands over the parasitics that
# sign-off extracts from its final layout, one SPEF a corner, and timing
# models written on them, so that its views time as it was signed off.
$$($(1)_HANDOFF)/parasitics/SS.spef: $$($(1)_FINAL)/6_final.def $$($(1)_FINAL)/6_final.gds signoff/$(1).toml signoff/$(1).limits.toml $$($(1)_SIGNOFF_VIEWS)
	rm -rf $$($(1)_HANDOFF)/parasitics $$($(1)_HANDOFF)/signoff && mkdir -p $$($(1)_HANDOFF)
	signoff run signoff/$(1).toml -D layout=$$($(1)_FINAL) --only parasitics --out $$($(1)_HANDOFF)/signoff \
	  > $$($(1)_HANDOFF)/parasitics.log 2>&1 || { tail $$($(1)_HANDOFF)/parasitics.log; exit 1; }
	mkdir -p $$($(1)_HANDOFF)/parasitics
	cp $$($(1)_HANDOFF)/signoff/parasitics/FF.spef $$($(1)_HANDOFF)/signoff/parasitics/TT.spef $$($(1)_HANDOFF)/parasitics/
	cp $$($(1)_HANDOFF)/signoff/parasitics/SS.spef $$@

$$($(1)_HANDOFF)/parasitics/FF.spef $$($(1)_HANDOFF)/parasitics/TT.spef: $$($(1)_HANDOFF)/parasitics/SS.spef

ifeq ($$($(1)_HANDOFF_EXTRACTION),signoff)
$$($(1)_HANDOFF)/$(1)_%.spef: $$($(1)_HANDOFF)/parasitics/SS.spef
	rm -f $$@
	cp $$($(1)_HANDOFF)/parasitics/$$(shell echo $$* | tr a-z A-Z).spef $$@

$$($(1)_HANDOFF)/$(1)_%.lib: $$($(1)_FINAL)/6_final.odb $$($(1)_VIEWS)/view.sdc flow/common/abstract.tcl $$($(1)_HANDOFF)/parasitics/SS.spef \
  $$(subst _ss.lib,_%.lib,$$($(1)_MACRO_LIBS))
	env DESIGN_NAME=$(1) VIEW_CORNER=$$(shell echo $$* | tr a-z A-Z) DATABASE=$$< VIEW_SDC=$$($(1)_VIEWS)/view.sdc \
	  VIEW_MACRO_LIBS='$$(subst _ss.lib,_$$*.lib,$$($(1)_MACRO_LIBS))' \
	  VIEW_SPEF=$$($(1)_HANDOFF)/parasitics/$$(shell echo $$* | tr a-z A-Z).spef \
	  CLOCK_TREE_BUILT=1 VIEW_LIB=$$@ ROUTED=1 \
	  $$(run_layout_script) flow/common/abstract.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }
endif

$$($(1)_HANDOFF)/$(1).v: $$($(1)_FINAL)/6_final.odb flow/common/write_netlist.tcl
	mkdir -p $$(@D)
	DATABASE=$$< NETLIST_FILE=$$@ $$(run_layout_script) flow/common/write_netlist.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }

$$($(1)_HANDOFF)/$(1).lvs.v: $$($(1)_FINAL)/6_final.odb flow/common/write_netlist.tcl
	mkdir -p $$(@D)
	DATABASE=$$< NETLIST_FILE=$$@ NETLIST_LVS=1 $$(run_layout_script) flow/common/write_netlist.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }

# the stem is .MODE or _1500.MODE; the functional mode adds the level's sign-off-only SDC
$$($(1)_HANDOFF)/$(1)%.sdc: $$($(1)_FINAL)/6_final.odb $$($(1)_HANDOFF_SDC_SPEF) constraints/$(1)%.sdc flow/common/handoff_sdc.tcl $$($(1)_MACRO_LIBS) $$($(1)_FUNC_EXTRA_SDC)
	mkdir -p $$(@D)
	DATABASE=$$< SPEF_SS=$$(word 2,$$^) SPEF_FF=$$(word 3,$$^) SDC='constraints/$(1)$$*.sdc $$(if $$(filter %.func,$$*),$$($(1)_FUNC_EXTRA_SDC))' SDC_OUT=$$@ PROJECT_DIR=$(CURDIR) MACRO_LIBS='$$($(1)_MACRO_LIBS)' \
	  $$(run_layout_script) flow/common/handoff_sdc.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }

# what made the views: commit, final layout and the digest of every view
$$($(1)_HANDOFF)/manifest.txt: $$($(1)_HANDOFF_FILES)
	{ echo "level $(1)"; echo "commit $$$$(git rev-parse HEAD)$$$$(git diff --quiet HEAD -- . || echo ' with local changes')"; \
	  echo "layout $$$$(sha256sum $$($(1)_FINAL)/6_final.def | cut -d' ' -f1) 6_final.def"; \
	  cd $$($(1)_HANDOFF) && sha256sum $$(notdir $$^); } > $$@

.PHONY: handoff-$(1)
handoff-$(1): $$($(1)_HANDOFF)/manifest.txt
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))

# The levels' checks run one after the other, since the top waits for the tile's views.
.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory ci-flow-attn_tile
	$(MAKE) --no-print-directory ci-flow-daejeon_attn

include flow/common/eco.mk
include tools/equivalence.mk

# the project's own checks: scan shift and reset simulation, flat timing,
# register-file ports, area, clocks and outline
include scripts/checks_sim.mk
include scripts/checks_sta.mk

# Sign-off: the machine's command on each level's final layout at both
# grades, then the project's own checks. Every step runs, and the target fails
# if any failed. SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_CONFIGS := $(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(call grade_name,$(level),$(grade))))
.PHONY: signoff
signoff: $(foreach level,$(LEVELS),$(level)-eco) $(daejeon_attn_SIGNOFF_VIEWS)
	status=0; \
	for name in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$name.toml --out $(BUILD_DIR)/signoff/$$name $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory -j4 -k sim-checks sta-checks || status=1; \
	exit $$status

# floorplan and scan targets of the placed design
.PHONY: check-floorplan
check-floorplan: $(foreach level,$(LEVELS),$(level)-placed-def)
	$(foreach level,$(LEVELS),python3 scripts/check_floorplan.py $(level) &&) true

.PHONY: FORCE
FORCE:
