# Timing, clock, area and outline checks

STA_THREADS ?= 4
STA_CORNERS := ss ff tt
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

# Flat timing of the top, one session for each run: the functional mode at SS
# and FF at each grade on that grade's constraints, and scan shift once, since
# both grades shift at 100 MHz with the same constraints. On the final layouts
# a run reads what its grade's sign-off run read, each level's netlist and its
# extraction at the corner, so that the top's own paths read close to
# sign-off; before them, the stage's own netlists and estimates.
STA_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
STA_TOP_CONFIGS := $(foreach grade,$(GRADES),$(call grade_name,$(STA_TOP),$(grade)))
sta_upper = $(shell echo $(1) | tr a-z A-Z)
sta_flat_final = $(filter 6_final,$($(STA_TOP)_STA_STAGE))
# netlist and parasitics of a level (1) at a grade (2) and corner (3)
sta_flat_netlist = $(if $(sta_flat_final),$(STA_SIGNOFF_OUT)/$(call grade_name,$(1),$(2))/layout/final.v,$($(1)_CHECKS)/$(1).v)
sta_flat_spef = $(if $(sta_flat_final),$(STA_SIGNOFF_OUT)/$(call grade_name,$(1),$(2))/parasitics/$(call sta_upper,$(3)).spef,$($(1)_CHECKS)/$(1).spef)

# sta_flat_run: report name, grade, mode, corner
define sta_flat_run
STA_FLAT_REPORTS += $$($$(STA_TOP)_CHECKS)/flat_$(1).txt
$$($$(STA_TOP)_CHECKS)/flat_$(1).txt: $$(call sta_flat_netlist,$$(STA_TOP),$(2)) $$(call sta_flat_spef,$$(STA_TOP),$(2),$(4)) \
  $$(call sta_flat_netlist,$$(STA_BLOCK),$(2)) $$(call sta_flat_spef,$$(STA_BLOCK),$(2),$(4)) \
  constraints/$$(call grade_name,$$(STA_TOP),$(2)).$(3).sdc $$(if $$(filter func,$(3)),$$($$(STA_TOP)_FUNC_EXTRA_SDC)) scripts/sta_flat.tcl scripts/sta_libraries.tcl
	mkdir -p $$(@D)
	TOP=$$(STA_TOP) BLOCK=$$(STA_BLOCK) CONFIG=$$(call grade_name,$$(STA_TOP),$(2)) MODE=$(3) CORNER=$(4) \
	  SDC='constraints/$$(call grade_name,$$(STA_TOP),$(2)).$(3).sdc $$(if $$(filter func,$(3)),$$($$(STA_TOP)_FUNC_EXTRA_SDC))' MACRO_LIBS='$$(SRAM_LIBS)' \
	  TOP_NETLIST=$$(word 1,$$^) TOP_SPEF=$$(word 2,$$^) BLOCK_NETLIST=$$(word 3,$$^) BLOCK_SPEF=$$(word 4,$$^) \
	  TOP_STAGE=$$($$(STA_TOP)_STA_STAGE) BLOCK_STAGE=$$($$(STA_BLOCK)_STA_STAGE) \
	  TOP_PARASITICS=$$(if $$(sta_flat_final),signoff,$$($$(STA_TOP)_PARASITICS)) TREE_BUILT=$$($$(STA_TOP)_TREE_BUILT) \
	  EDGE_PATHS=$$(STA_EDGE_PATHS) REPORT=$$@ \
	  $$(sta_flat_timer) scripts/sta_flat.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }
endef

STA_FLAT_REPORTS :=
$(foreach grade,$(GRADES),$(foreach corner,ss ff,$(eval $(call sta_flat_run,$(grade)_func_$(corner),$(grade),func,$(corner)))))
$(foreach corner,ss ff,$(eval $(call sta_flat_run,shift_$(corner),$(FLOW_GRADE),shift,$(corner))))

# tile edges of the top at SS (setup) and FF (hold) on the flow's
# constraints, flat with the tiles' own netlist and parasitics and again with
# their Liberty view in their place
STA_EDGE_REPORTS := $(foreach model,flat views,$(foreach corner,ss ff,$($(STA_TOP)_CHECKS)/edges_$(model)_$(corner).txt))

$($(STA_TOP)_CHECKS)/edges_%.txt: $($(STA_TOP)_CHECKS)/$(STA_TOP).v $($(STA_TOP)_CHECKS)/$(STA_TOP).spef \
  $($(STA_BLOCK)_CHECKS)/$(STA_BLOCK).v $($(STA_BLOCK)_CHECKS)/$(STA_BLOCK).spef $(foreach corner,ss ff,$($(STA_BLOCK)_VIEWS)/$(STA_BLOCK)_$(corner).lib) \
  $($(STA_TOP)_SDC) scripts/sta_edges.tcl scripts/sta_libraries.tcl
	TOP=$(STA_TOP) BLOCK=$(STA_BLOCK) CORNER=$(word 2,$(subst _, ,$*)) SDC=$($(STA_TOP)_SDC) MACRO_LIBS='$(SRAM_LIBS)' \
	  TOP_NETLIST=$(word 1,$^) TOP_SPEF=$(word 2,$^) BLOCK_NETLIST=$(word 3,$^) BLOCK_SPEF=$(word 4,$^) REPORT=$@ \
	  BLOCK_LIB=$(if $(filter views,$(word 1,$(subst _, ,$*))),$($(STA_BLOCK)_VIEWS)/$(STA_BLOCK)_$(word 2,$(subst _, ,$*)).lib) \
	  $(sta_run) scripts/sta_edges.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

.PHONY: sta-edges
sta-edges: $(STA_EDGE_REPORTS)
	@for report in $^; do echo "== $$report"; grep -v '^end' $$report; done

# the top timed from its hand-off views alone at each grade, in sign-off's timer
define sta_handoff_rules
$($(STA_TOP)_HANDOFF)/timing_$(1)_%.txt: $($(STA_TOP)_HANDOFF)/manifest.txt $($(STA_BLOCK)_HANDOFF)/manifest.txt scripts/sta_handoff.tcl scripts/sta_libraries.tcl
	TOP=$(STA_TOP) BLOCK=$(STA_BLOCK) HANDOFF=$($(STA_TOP)_HANDOFF) BLOCK_HANDOFF=$($(STA_BLOCK)_HANDOFF) \
	  CONFIG=$(call grade_name,$(STA_TOP),$(1)) SDC=$($(STA_TOP)_HANDOFF)/$(call grade_name,$(STA_TOP),$(1)).func.sdc CORNER=$$(call sta_upper,$$*) \
	  MACRO_LIBS='$(SRAM_LIBS)' LEFS='$(STA_CELL_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_256x64.lef)' REPORT=$$@ \
	  $$(sta_timer) scripts/sta_handoff.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }
endef

$(foreach grade,$(GRADES),$(eval $(call sta_handoff_rules,$(grade))))
STA_HANDOFF_REPORTS := $(foreach grade,$(GRADES),$(foreach corner,ss ff,$($(STA_TOP)_HANDOFF)/timing_$(grade)_$(corner).txt))

.PHONY: sta-handoff
sta-handoff: $(STA_HANDOFF_REPORTS)
	python3 scripts/check_sta.py handoff $(addprefix --config ,$(STA_TOP_CONFIGS)) $^

.PHONY: sta-checks sta-flat sta-ports sta-area sta-clocks sta-outline
sta-flat: $(STA_FLAT_REPORTS)
	python3 scripts/check_sta.py flat $(addprefix --config ,$(STA_TOP_CONFIGS)) $^

# Register-file ports of the signed-off tile at each grade, on that grade's
# sign-off run and its parasitics of the corner (both grades' runs extract the
# same layout): setup at SS and hold at FF, functional mode on the grade's
# constraints. The judge holds the layout read here to the one that the
# sign-off report names.
STA_PORT_DIR ?= $($(STA_BLOCK)_BUILD)/checks/signoff
STA_PORT_DEF ?= $($(STA_BLOCK)_FINAL)/6_final.def
sta_port_signoff = $(STA_SIGNOFF_OUT)/$(call grade_name,$(STA_BLOCK),$(1))
sta_port_reports = $(foreach corner,ss ff,$(STA_PORT_DIR)/ports_$(1)_$(corner).txt)
sta_port_judge = python3 scripts/check_sta.py ports --signoff $(call sta_port_signoff,$(1))/report.json --def $(STA_PORT_DEF) $(call sta_port_reports,$(1))

define sta_port_rules
$(STA_PORT_DIR)/ports_$(1)_%.txt: $(call sta_port_signoff,$(1))/report.json constraints/$(call grade_name,$(STA_BLOCK),$(1)).func.sdc \
  scripts/sta_ports.tcl scripts/sta_libraries.tcl
	mkdir -p $$(@D)
	DEF=$(STA_PORT_DEF) LEFS='$(STA_CELL_LEFS)' SPEF=$(call sta_port_signoff,$(1))/parasitics/$$(call sta_upper,$$*).spef \
	  SDC=constraints/$(call grade_name,$(STA_BLOCK),$(1)).func.sdc MODE=func CORNER=$$* REPORT=$$@ \
	  $$(sta_timer) scripts/sta_ports.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }

$(call sta_port_signoff,$(1))/report.json:
	@echo "$$@ does not exist: $(call grade_name,$(STA_BLOCK),$(1)) has no sign-off run to read"; exit 1
endef

$(foreach grade,$(GRADES),$(eval $(call sta_port_rules,$(grade))))
STA_PORT_REPORTS := $(foreach grade,$(GRADES),$(call sta_port_reports,$(grade)))

sta-ports: $(STA_PORT_REPORTS)
	status=0; \
	$(foreach grade,$(GRADES),$(call sta_port_judge,$(grade)) || status=1;) \
	exit $$status

# Vt shares, utilization and clock groups of each level, on the flow's
# constraints; none of them depends on the grade
define sta_level_reports
$$($(1)_CHECKS)/area.txt: $$($(1)_STA_DB) scripts/sta_area.tcl scripts/sta_libraries.tcl
	mkdir -p $$(@D)
	DATABASE=$$< STAGE=$$($(1)_STA_STAGE) BLOCKS='$$($(1)_BLACKBOXES)' REPORT=$$@ \
	  $$(sta_run) scripts/sta_area.tcl > $$@.log 2>&1 || { tail $$@.log; exit 1; }

$$($(1)_CHECKS)/clocks_%.txt: $$($(1)_STA_DB) $$($(1)_CHECKS)/$(1).spef $$(subst _ss.lib,_%.lib,$$($(1)_MACRO_LIBS)) \
  $$($(1)_SDC) scripts/sta_clocks.tcl scripts/sta_libraries.tcl
	mkdir -p $$(@D)
	DATABASE=$$< SPEF=$$(word 2,$$^) SDC=$$($(1)_SDC) CORNER=$$* STAGE=$$($(1)_STA_STAGE) \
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
	python3 scripts/check_sta.py flat $(addprefix --config ,$(STA_TOP_CONFIGS)) $(STA_FLAT_REPORTS) || status=1; \
	$(foreach grade,$(GRADES),$(call sta_port_judge,$(grade)) || status=1;) \
	python3 scripts/check_sta.py area $(STA_AREA_REPORTS) || status=1; \
	python3 scripts/check_sta.py clocks $(STA_CLOCK_REPORTS) || status=1; \
	python3 scripts/outline.py --block $($(STA_BLOCK)_CHECKS)/area.txt --top $($(STA_TOP)_CHECKS)/area.txt || status=1; \
	exit $$status
