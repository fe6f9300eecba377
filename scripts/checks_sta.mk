# Timing, clock, area and outline checks

STA_THREADS ?= 4
STA_CORNERS := ss ff tt
STA_MODES := func shift
STA_EDGE_PATHS ?= 10
STA_BLOCK := attn_tile
STA_TOP := daejeon_attn

# database of each make stage name
sta_stage_synth := 1_synth
sta_stage_floorplan := 2_floorplan
sta_stage_place := 3_place
sta_stage_cts := 4_cts
sta_stage_grt := 5_1_grt
sta_stage_route := 5_route
sta_stage_final := 6_final

sta_run = $(subst -threads $(NUM_CORES),-threads $(STA_THREADS),$(run_layout_script))

# Checks against sign-off's figures run in openroad, sign-off's own timer: the
# router's timer read the tile's output port paths up to 33 ps apart from it
# on the same SPEF, and a carry chain of the top 18 ps apart (an FAx1 CI to
# CON arc 6.4 ps slower at the same slew and load).
sta_timer = openroad -no_init -no_splash -threads $(STA_THREADS) -exit
# Flat timing links the tiles' netlists under the top's, which openroad
# flattens so that the top's SPEF no longer finds the tile pins: the same
# timer without the database (sta) reads them as they are.
sta_flat_timer = sta -no_init -no_splash -threads $(STA_THREADS) -exit
STA_CELL_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

define sta_level_rules
$(1)_STA_STAGE ?= $$(sta_stage_$$($(1)_LAST_STAGE))
$(1)_STA_DB := $$(if $$(filter 6_final,$$($(1)_STA_STAGE)),$$($(1)_FINAL),$$($(1)_RESULTS))/$$($(1)_STA_STAGE).odb
$(1)_CHECKS := $$($(1)_BUILD)/checks/$$($(1)_STA_STAGE)
$(1)_PARASITICS = $$(if $$(filter 5_route 6_%,$$($(1)_STA_STAGE)),extracted,$$(if $$(filter 5_1_grt,$$($(1)_STA_STAGE)),global_routing,placement))
$(1)_TREE_BUILT = $$(if $$(filter 4_% 5_% 6_%,$$($(1)_STA_STAGE)),1,0)

# netlist and parasitics of the stage
$$($(1)_CHECKS)/$(1).v: $$($(1)_STA_DB) flow/common/write_netlist.tcl
	mkdir -p $$(@D)
	DATABASE=$$< NETLIST_FILE=$$@ $$(sta_run) flow/common/write_netlist.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }

$$($(1)_CHECKS)/$(1).spef: $$($(1)_STA_DB) $$($(1)_MACRO_LIBS) scripts/sta_parasitics.tcl scripts/sta_libraries.tcl
	mkdir -p $$(@D)
	DATABASE=$$< SPEF_FILE=$$@ PARASITICS=$$($(1)_PARASITICS) MACRO_LIBS='$$($(1)_MACRO_LIBS)' \
	  $$(sta_run) scripts/sta_parasitics.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call sta_level_rules,$(level))))

# flat timing of the top, one session for each mode and corner. On the final
# layouts it reads what sign-off read, each level's netlist and its extraction
# at the corner, so that the top's own paths read close to the top's sign-off
# run; before them, the stage's own netlists and estimates.
STA_FLAT_MODES_CORNERS := $(foreach mode,$(STA_MODES),$(foreach corner,ss ff,$(mode)_$(corner)))
STA_SIGNOFF_OUT = $(BUILD_DIR)/signoff
sta_flat_final = $(filter 6_final,$($(1)_STA_STAGE))
sta_flat_corner = $(shell echo $(word 2,$(subst _, ,$(1))) | tr a-z A-Z)
# netlist and parasitics of a level (2) in the flat run of a top (1) at a mode and corner (3)
sta_flat_netlist = $(if $(call sta_flat_final,$(1)),$(STA_SIGNOFF_OUT)/$(2)/layout/final.v,$($(2)_CHECKS)/$(2).v)
sta_flat_spef = $(if $(call sta_flat_final,$(1)),$(STA_SIGNOFF_OUT)/$(2)/parasitics/$(call sta_flat_corner,$(3)).spef,$($(2)_CHECKS)/$(2).spef)

define sta_flat_run
$$($(1)_CHECKS)/flat_$(2).txt: $$(call sta_flat_netlist,$(1),$(1)) $$(call sta_flat_spef,$(1),$(1),$(2)) \
  $$(call sta_flat_netlist,$(1),$$(STA_BLOCK)) $$(call sta_flat_spef,$(1),$$(STA_BLOCK),$(2)) \
  constraints/$(1).func.sdc constraints/$(1).shift.sdc scripts/sta_flat.tcl scripts/sta_libraries.tcl
endef

define sta_flat_rules
$(1)_FLAT_REPORTS := $$(foreach run,$$(STA_FLAT_MODES_CORNERS),$$($(1)_CHECKS)/flat_$$(run).txt)

$$($(1)_CHECKS)/flat_%.txt:
	mkdir -p $$(@D)
	TOP=$(1) BLOCK=$$(STA_BLOCK) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  SDC=constraints/$(1).$$(word 1,$$(subst _, ,$$*)).sdc MACRO_LIBS='$$(SRAM_LIBS)' \
	  TOP_NETLIST=$$(word 1,$$^) TOP_SPEF=$$(word 2,$$^) BLOCK_NETLIST=$$(word 3,$$^) BLOCK_SPEF=$$(word 4,$$^) \
	  TOP_STAGE=$$($(1)_STA_STAGE) BLOCK_STAGE=$$($$(STA_BLOCK)_STA_STAGE) TOP_PARASITICS=$$(if $$(call sta_flat_final,$(1)),signoff,$$($(1)_PARASITICS)) TREE_BUILT=$$($(1)_TREE_BUILT) EDGE_PATHS=$$(STA_EDGE_PATHS) REPORT=$$@ \
	  $$(sta_flat_timer) scripts/sta_flat.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }
endef

$(foreach run,$(STA_FLAT_MODES_CORNERS),$(eval $(call sta_flat_run,$(STA_TOP),$(run))))
$(eval $(call sta_flat_rules,$(STA_TOP)))
STA_FLAT_REPORTS := $($(STA_TOP)_FLAT_REPORTS)

# tile edges of the top at SS (setup) and FF (hold), flat with the tiles' own
# netlist and parasitics and again with their Liberty view in their place
STA_EDGE_REPORTS := $(foreach model,flat views,$(foreach corner,ss ff,$($(STA_TOP)_CHECKS)/edges_$(model)_$(corner).txt))

$($(STA_TOP)_CHECKS)/edges_%.txt: $($(STA_TOP)_CHECKS)/$(STA_TOP).v $($(STA_TOP)_CHECKS)/$(STA_TOP).spef \
  $($(STA_BLOCK)_CHECKS)/$(STA_BLOCK).v $($(STA_BLOCK)_CHECKS)/$(STA_BLOCK).spef $(foreach corner,ss ff,$($(STA_BLOCK)_VIEWS)/$(STA_BLOCK)_$(corner).lib) \
  constraints/$(STA_TOP).func.sdc scripts/sta_edges.tcl scripts/sta_libraries.tcl
	TOP=$(STA_TOP) BLOCK=$(STA_BLOCK) CORNER=$(word 2,$(subst _, ,$*)) SDC=constraints/$(STA_TOP).func.sdc MACRO_LIBS='$(SRAM_LIBS)' \
	  TOP_NETLIST=$(word 1,$^) TOP_SPEF=$(word 2,$^) BLOCK_NETLIST=$(word 3,$^) BLOCK_SPEF=$(word 4,$^) REPORT=$@ \
	  BLOCK_LIB=$(if $(filter views,$(word 1,$(subst _, ,$*))),$($(STA_BLOCK)_VIEWS)/$(STA_BLOCK)_$(word 2,$(subst _, ,$*)).lib) \
	  $(sta_run) scripts/sta_edges.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

.PHONY: sta-edges
sta-edges: $(STA_EDGE_REPORTS)
	@for report in $^; do echo "== $$report"; grep -v '^end' $$report; done

# the top timed from its hand-off views alone, in sign-off's timer
STA_HANDOFF_REPORTS := $(foreach corner,ss ff,$($(STA_TOP)_HANDOFF)/timing_$(corner).txt)

$($(STA_TOP)_HANDOFF)/timing_%.txt: $($(STA_TOP)_HANDOFF)/manifest.txt $($(STA_BLOCK)_HANDOFF)/manifest.txt scripts/sta_handoff.tcl scripts/sta_libraries.tcl
	TOP=$(STA_TOP) BLOCK=$(STA_BLOCK) HANDOFF=$($(STA_TOP)_HANDOFF) BLOCK_HANDOFF=$($(STA_BLOCK)_HANDOFF) CORNER=$(shell echo $* | tr a-z A-Z) \
	  MACRO_LIBS='$(SRAM_LIBS)' LEFS='$(STA_CELL_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_256x64.lef)' REPORT=$@ \
	  $(sta_timer) scripts/sta_handoff.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

.PHONY: sta-handoff
sta-handoff: $(STA_HANDOFF_REPORTS)
	@for report in $^; do echo "== $$report"; grep -v '^end' $$report; done

.PHONY: sta-checks sta-flat sta-ports sta-area sta-clocks sta-outline
sta-flat: $(STA_FLAT_REPORTS)
	python3 scripts/check_sta.py flat $^

# Register-file ports of the signed-off tile, on sign-off's parasitics of the
# corner: setup at SS and hold at FF, functional mode. The judge holds the
# layout read here to the one that sign-off's report names.
STA_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/$(STA_BLOCK)
STA_PORT_DIR ?= $($(STA_BLOCK)_BUILD)/checks/signoff
STA_PORT_REPORTS := $(foreach corner,ss ff,$(STA_PORT_DIR)/ports_$(corner).txt)
STA_PORT_DEF := $($(STA_BLOCK)_FINAL)/6_final.def

$(STA_PORT_DIR)/ports_%.txt: $(STA_SIGNOFF_DIR)/report.json constraints/$(STA_BLOCK).func.sdc scripts/sta_ports.tcl scripts/sta_libraries.tcl
	mkdir -p $(@D)
	DEF=$(STA_PORT_DEF) LEFS='$(STA_CELL_LEFS)' SPEF=$(STA_SIGNOFF_DIR)/parasitics/$(shell echo $* | tr a-z A-Z).spef \
	  SDC=constraints/$(STA_BLOCK).func.sdc MODE=func CORNER=$* REPORT=$@ \
	  $(sta_timer) scripts/sta_ports.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(STA_SIGNOFF_DIR)/report.json:
	@echo "$@ does not exist: $(STA_BLOCK) has no sign-off run to read"; exit 1

sta-ports: $(STA_PORT_REPORTS)
	python3 scripts/check_sta.py ports --signoff $(STA_SIGNOFF_DIR)/report.json --def $(STA_PORT_DEF) $^

# Vt shares, utilization and clock groups of each level
define sta_level_reports
$$($(1)_CHECKS)/area.txt: $$($(1)_STA_DB) scripts/sta_area.tcl scripts/sta_libraries.tcl
	mkdir -p $$(@D)
	DATABASE=$$< STAGE=$$($(1)_STA_STAGE) BLOCKS='$$($(1)_BLACKBOXES)' REPORT=$$@ \
	  $$(sta_run) scripts/sta_area.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }

$$($(1)_CHECKS)/clocks_%.txt: $$($(1)_STA_DB) $$($(1)_CHECKS)/$(1).spef $$(subst _ss.lib,_%.lib,$$($(1)_MACRO_LIBS)) \
  constraints/$(1).func.sdc scripts/sta_clocks.tcl scripts/sta_libraries.tcl
	mkdir -p $$(@D)
	DATABASE=$$< SPEF=$$(word 2,$$^) SDC=constraints/$(1).func.sdc CORNER=$$* STAGE=$$($(1)_STA_STAGE) \
	  MACRO_LIBS='$$(subst _ss.lib,_$$*.lib,$$($(1)_MACRO_LIBS))' BLOCKS='$$($(1)_BLACKBOXES)' \
	  TREE_BUILT=$$($(1)_TREE_BUILT) REPORT=$$@ $$(sta_run) scripts/sta_clocks.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call sta_level_reports,$(level))))

STA_AREA_REPORTS := $(foreach level,$(LEVELS),$($(level)_CHECKS)/area.txt)
STA_CLOCK_REPORTS := $(foreach level,$(LEVELS),$(foreach corner,$(STA_CORNERS),$($(level)_CHECKS)/clocks_$(corner).txt))

sta-area: $(STA_AREA_REPORTS)
	python3 scripts/check_sta.py area $^

sta-clocks: $(STA_CLOCK_REPORTS)
	python3 scripts/check_sta.py clocks $^

sta-outline: $(STA_AREA_REPORTS)
	python3 scripts/outline.py --block $($(STA_BLOCK)_CHECKS)/area.txt --top $($(STA_TOP)_CHECKS)/area.txt

# Every check is judged, and the target fails if any of them did.
sta-checks: $(STA_FLAT_REPORTS) $(STA_PORT_REPORTS) $(STA_AREA_REPORTS) $(STA_CLOCK_REPORTS)
	status=0; \
	python3 scripts/check_sta.py flat $(STA_FLAT_REPORTS) || status=1; \
	python3 scripts/check_sta.py ports --signoff $(STA_SIGNOFF_DIR)/report.json --def $(STA_PORT_DEF) $(STA_PORT_REPORTS) || status=1; \
	python3 scripts/check_sta.py area $(STA_AREA_REPORTS) || status=1; \
	python3 scripts/check_sta.py clocks $(STA_CLOCK_REPORTS) || status=1; \
	python3 scripts/outline.py --block $($(STA_BLOCK)_CHECKS)/area.txt --top $($(STA_TOP)_CHECKS)/area.txt || status=1; \
	exit $$status
