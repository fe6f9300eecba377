# Functional ECO of the released top (the SPAN register), on its final layout

ifndef daejeon_attn_FINAL
$(error flow/daejeon_attn_span/eco.mk needs the level rules of the Makefile first)
endif

SPAN := daejeon_attn_span
SPAN_BUILD := $(BUILD_DIR)/$(SPAN)
SPAN_SOURCE := $(SPAN_BUILD)/src
SPAN_RESULTS := $(SPAN_BUILD)/results
SPAN_ECO := $(SPAN_BUILD)/change
SPAN_PATCHES := $(sort $(wildcard eco/*.patch))
SPAN_SCRIPTS := flow/daejeon_attn_span/netlist_dump.tcl flow/daejeon_attn_span/eco_plan.py flow/daejeon_attn_span/eco.tcl

# The release's sources that the patches start from; tb/ is copied so that a
# locked file can carry a changed expectation in the copy alone.
SPAN_COPIED := rtl model tests tb scripts/gen_vectors.py
SPAN_BASE_FILES = $(shell git ls-files $(SPAN_COPIED) 2>/dev/null)

# patched copy of the sources
$(SPAN_SOURCE)/applied: $(SPAN_PATCHES) $(SPAN_BASE_FILES)
	@test -n '$(SPAN_PATCHES)' || { echo "no patch in eco/"; exit 1; }
	rm -rf $(SPAN_SOURCE) && mkdir -p $(SPAN_SOURCE)
	tar -cf - $(SPAN_BASE_FILES) | tar -xf - -C $(SPAN_SOURCE)
	for patch in $(SPAN_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(SPAN_SOURCE) < $$patch || exit 1; \
	done
	sha256sum $(SPAN_PATCHES) > $@

.PHONY: span-source
span-source: $(SPAN_SOURCE)/applied

# synthesis of the patched RTL, as the release's
$(SPAN)_RTL = $(call rtl_files,$(SPAN))
$(SPAN)_SYNTH_INPUTS = $(SPAN_SOURCE)/applied designs/$(SPAN).json $(daejeon_attn_SDC) tools/synth.tcl tools/tools.mk $(daejeon_attn_MACRO_LIBS)
$(eval $(call key_rule,$(SPAN_BUILD)/keys/synth,$($(SPAN)_SYNTH_INPUTS),$(NUM_CORES) $(daejeon_attn_BLACKBOXES),$(SPAN_RESULTS)/1_synth.v))
$(SPAN_BUILD)/keys/synth: | $(SPAN_SOURCE)/applied $(daejeon_attn_MACRO_LIBS)
$(SPAN_RESULTS)/1_synth.v: $(SPAN_BUILD)/keys/synth
	mkdir -p $(SPAN_BUILD)/synth $(SPAN_RESULTS)
	DESIGN_NAME=daejeon_attn RTL_FILES='$($(SPAN)_RTL)' SDC_FILE=$(daejeon_attn_SDC) SYNTH_DIR=$(SPAN_BUILD)/synth \
	  NUM_CORES=$(NUM_CORES) MACRO_LIBS='$(daejeon_attn_MACRO_LIBS)' SYNTH_BLACKBOXES='$(daejeon_attn_BLACKBOXES)' \
	  $(run_synthesis) > $(SPAN_BUILD)/synth/synth.log 2>&1 || { tail -20 $(SPAN_BUILD)/synth/synth.log; exit 1; }
	cp $(SPAN_BUILD)/synth/daejeon_attn.v $@
	{ cat $<; sha256sum < $@; } > $@.key

# The plan compares the patched netlist with the final layout by value over
# biased random patterns; the equivalence checks prove the result.
SPAN_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(BUILD_DIR)/attn_tile/views/attn_tile.lef
SPAN_FUNCTIONS = $(foreach group,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))

$(SPAN_ECO)/layout.dump: $(daejeon_attn_FINAL)/6_final.odb flow/daejeon_attn_span/netlist_dump.tcl
	mkdir -p $(@D)
	DATABASE=$< DUMP_FILE=$@.new $(run_layout_script) flow/daejeon_attn_span/netlist_dump.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
	mv $@.new $@

$(SPAN_ECO)/patched.dump: $(SPAN_RESULTS)/1_synth.v flow/daejeon_attn_span/netlist_dump.tcl $(BUILD_DIR)/attn_tile/views/attn_tile.lef
	mkdir -p $(@D)
	DUMP_LEFS='$(SPAN_LEFS)' NETLIST=$< DESIGN_NAME=daejeon_attn DUMP_FILE=$@.new \
	  $(run_layout_script) flow/daejeon_attn_span/netlist_dump.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
	mv $@.new $@

# The plan also writes sign-off's [frozen] table, which is committed: it must
# equal the one in signoff/.
SPAN_FROZEN := signoff/$(SPAN).frozen.toml
$(SPAN_ECO)/edits.tcl: $(SPAN_ECO)/layout.dump $(SPAN_ECO)/patched.dump flow/daejeon_attn_span/eco_plan.py
	python3 flow/daejeon_attn_span/eco_plan.py --layout $(SPAN_ECO)/layout.dump --patched $(SPAN_ECO)/patched.dump \
	  --liberty $(SPAN_FUNCTIONS) --tcl $@.new --summary $(SPAN_ECO)/plan.json --frozen $(SPAN_ECO)/frozen.toml > $(SPAN_ECO)/plan.txt
	head -2 $(SPAN_ECO)/plan.txt
	cmp -s $(SPAN_ECO)/frozen.toml $(SPAN_FROZEN) || { echo "$(SPAN_FROZEN) differs from the plan's $(SPAN_ECO)/frozen.toml"; exit 1; }
	mv $@.new $@

.PHONY: span-plan
span-plan: $(SPAN_ECO)/edits.tcl

# The ECO on the final layout: the edits, placement of the new cells with every
# start cell locked, clock and scan, repair of the new logic, routing of the
# nets whose pins changed, fill.
SPAN_SETUP_MARGIN := 25
SPAN_HOLD_MARGIN := 8
SPAN_LEAF_SINKS := 6
SPAN_ORFS = $(daejeon_attn_ORFS) RESULTS_DIR=$(daejeon_attn_FINAL) LOG_DIR=$(SPAN_ECO)/logs REPORTS_DIR=$(SPAN_ECO)/reports
$(eval $(call key_rule,$(SPAN_BUILD)/keys/change,$(daejeon_attn_FINAL)/6_final.odb $(SPAN_ECO)/edits.tcl $(SPAN_SCRIPTS) $(daejeon_attn_LAYOUT_INPUTS),$(daejeon_attn_SETTINGS) $(SPAN_SETUP_MARGIN) $(SPAN_HOLD_MARGIN) $(SPAN_LEAF_SINKS),$(SPAN_RESULTS)/6_1_fill.odb))
$(SPAN_BUILD)/keys/change: | $(SPAN_ECO)/edits.tcl $(daejeon_attn_FINAL)/6_final.odb
$(SPAN_RESULTS)/6_1_fill.odb: $(SPAN_BUILD)/keys/change
	mkdir -p $(SPAN_ECO)/logs $(SPAN_ECO)/reports $(SPAN_RESULTS)
	$(SPAN_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/daejeon_attn_span/eco.tcl RUN_LOG_NAME_STEM=span_eco \
	  ECO_RESULTS=$(SPAN_RESULTS) ECO_EDITS=$(SPAN_ECO)/edits.tcl \
	  ECO_SETUP_MARGIN=$(SPAN_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SPAN_HOLD_MARGIN) ECO_LEAF_SINKS=$(SPAN_LEAF_SINKS) ECO_RC_RULES=$(RC_RULES)
	{ cat $<; sha256sum < $@; } > $@.key

# the flow's final report and GDS of the changed layout
$(eval $(call key_rule,$(SPAN_BUILD)/keys/change_final,$(SPAN_RESULTS)/6_1_fill.odb $(daejeon_attn_LAYOUT_INPUTS) $(daejeon_attn_FINAL_HOOKS),$(daejeon_attn_SETTINGS),$(SPAN_RESULTS)/6_final.odb))
$(SPAN_BUILD)/keys/change_final: | $(SPAN_RESULTS)/6_1_fill.odb
$(SPAN_RESULTS)/6_final.odb: $(SPAN_BUILD)/keys/change_final
	$(daejeon_attn_ORFS) RESULTS_DIR=$(SPAN_RESULTS) LOG_DIR=$(SPAN_ECO)/logs REPORTS_DIR=$(SPAN_ECO)/reports do-6_report
	cp $(SPAN_RESULTS)/6_1_fill.sdc $(SPAN_RESULTS)/6_final.sdc
	{ cat $<; sha256sum < $@; } > $@.key

$(SPAN_RESULTS)/6_final.def $(SPAN_RESULTS)/6_final.v: $(SPAN_RESULTS)/6_final.odb

$(eval $(call key_rule,$(SPAN_BUILD)/keys/change_gds,$(SPAN_RESULTS)/6_final.odb $(daejeon_attn_LAYOUT_INPUTS) $(daejeon_attn_GDS_INPUTS),$(daejeon_attn_SETTINGS),$(SPAN_RESULTS)/6_final.gds))
$(SPAN_BUILD)/keys/change_gds: | $(SPAN_RESULTS)/6_final.odb $(daejeon_attn_GDS_INPUTS)
$(SPAN_RESULTS)/6_final.gds: $(SPAN_BUILD)/keys/change_gds
	$(daejeon_attn_ORFS) RESULTS_DIR=$(SPAN_RESULTS) LOG_DIR=$(SPAN_ECO)/logs REPORTS_DIR=$(SPAN_ECO)/reports do-gds
	{ cat $<; sha256sum < $@; } > $@.key

# The timing ECO of the release then closes what the new wires cost the paths
# that they join, on sign-off's parasitics of the changed layout, as a level
# of its own whose final layout is build/daejeon_attn_span/eco/results.
$(SPAN)_BUILD := $(SPAN_BUILD)
$(SPAN)_RESULTS := $(SPAN_RESULTS)
$(SPAN)_FINAL := $(SPAN_BUILD)/eco/results
$(SPAN)_ORFS = $(daejeon_attn_ORFS) RESULTS_DIR=$(SPAN_RESULTS)
$(SPAN)_SETTINGS = $(daejeon_attn_SETTINGS)
$(SPAN)_LAYOUT_INPUTS = $(daejeon_attn_LAYOUT_INPUTS)
$(SPAN)_FINAL_HOOKS = $(daejeon_attn_FINAL_HOOKS)
$(SPAN)_GDS_INPUTS = $(daejeon_attn_GDS_INPUTS)
$(SPAN)_SIGNOFF_VIEWS = $(daejeon_attn_SIGNOFF_VIEWS)
$(SPAN)_ECO_ARGS := SETUP_SLACK_MARGIN=11 ECO_LEAKAGE_FLOOR=15 ECO_KEEP_CLOCK_TREE=1
$(SPAN)_SIGNOFF_INPUTS = signoff/$(SPAN).toml signoff/$(SPAN).frozen.toml signoff/daejeon_attn.limits.toml \
  $(wildcard constraints/daejeon_attn.*.sdc) designs/$(SPAN).json
$(eval $(call eco_rules,$(SPAN)))

.PHONY: span-synth span-eco
span-synth: $(SPAN_RESULTS)/1_synth.v
span-eco: $(SPAN)-eco

# Hand-off views of the changed top in build/daejeon_attn_span/handoff, named
# after the module (daejeon_attn), on sign-off's extraction of its final layout
SPAN_HANDOFF := $(SPAN_BUILD)/handoff
SPAN_FINAL_DB := $($(SPAN)_FINAL)/6_final.odb
SPAN_HANDOFF_FILES := $(addprefix $(SPAN_HANDOFF)/daejeon_attn,.gds .v .lvs.v .func.sdc .shift.sdc .lef _ss.lib _ff.lib _tt.lib _ss.spef _ff.spef)

$(SPAN_HANDOFF)/daejeon_attn.gds: $($(SPAN)_FINAL)/6_final.gds
	mkdir -p $(@D)
	ln -f $< $@

$(SPAN_HANDOFF)/parasitics/SS.spef: $($(SPAN)_FINAL)/6_final.def $($(SPAN)_FINAL)/6_final.gds $($(SPAN)_SIGNOFF_INPUTS) $(daejeon_attn_SIGNOFF_VIEWS) $(SPAN_SOURCE)/applied
	rm -rf $(SPAN_HANDOFF)/parasitics $(SPAN_HANDOFF)/signoff && mkdir -p $(SPAN_HANDOFF)
	signoff run signoff/$(SPAN).toml --only parasitics --out $(SPAN_HANDOFF)/signoff \
	  > $(SPAN_HANDOFF)/parasitics.log 2>&1 || { tail $(SPAN_HANDOFF)/parasitics.log; exit 1; }
	mkdir -p $(SPAN_HANDOFF)/parasitics
	cp $(SPAN_HANDOFF)/signoff/parasitics/FF.spef $(SPAN_HANDOFF)/signoff/parasitics/TT.spef $(SPAN_HANDOFF)/parasitics/
	cp $(SPAN_HANDOFF)/signoff/parasitics/SS.spef $@

$(SPAN_HANDOFF)/parasitics/FF.spef $(SPAN_HANDOFF)/parasitics/TT.spef: $(SPAN_HANDOFF)/parasitics/SS.spef

$(SPAN_HANDOFF)/daejeon_attn_%.spef: $(SPAN_HANDOFF)/parasitics/SS.spef
	rm -f $@
	cp $(SPAN_HANDOFF)/parasitics/$(shell echo $* | tr a-z A-Z).spef $@

# Liberty of each corner in a session of its own; the slow one writes the LEF.
$(SPAN_HANDOFF)/daejeon_attn_%.lib: $(SPAN_FINAL_DB) $(daejeon_attn_VIEWS)/view.sdc flow/common/abstract.tcl $(SPAN_HANDOFF)/parasitics/SS.spef \
  $(subst _ss.lib,_%.lib,$(daejeon_attn_MACRO_LIBS))
	env DESIGN_NAME=daejeon_attn VIEW_CORNER=$(shell echo $* | tr a-z A-Z) DATABASE=$< VIEW_SDC=$(daejeon_attn_VIEWS)/view.sdc \
	  VIEW_MACRO_LIBS='$(subst _ss.lib,_$*.lib,$(daejeon_attn_MACRO_LIBS))' \
	  VIEW_SPEF=$(SPAN_HANDOFF)/parasitics/$(shell echo $* | tr a-z A-Z).spef \
	  CLOCK_TREE_BUILT=1 VIEW_LIB=$@ ROUTED=1 $(if $(filter ss,$*),VIEW_LEF=$(SPAN_HANDOFF)/daejeon_attn.lef) \
	  $(run_layout_script) flow/common/abstract.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(SPAN_HANDOFF)/daejeon_attn.lef: $(SPAN_HANDOFF)/daejeon_attn_ss.lib

$(SPAN_HANDOFF)/daejeon_attn.v: $(SPAN_FINAL_DB) flow/common/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST_FILE=$@ $(run_layout_script) flow/common/write_netlist.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(SPAN_HANDOFF)/daejeon_attn.lvs.v: $(SPAN_FINAL_DB) flow/common/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST_FILE=$@ NETLIST_LVS=1 $(run_layout_script) flow/common/write_netlist.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(SPAN_HANDOFF)/daejeon_attn.%.sdc: $(SPAN_FINAL_DB) $(SPAN_HANDOFF)/daejeon_attn_ss.spef $(SPAN_HANDOFF)/daejeon_attn_ff.spef \
  constraints/daejeon_attn.%.sdc flow/common/handoff_sdc.tcl $(daejeon_attn_MACRO_LIBS)
	mkdir -p $(@D)
	DATABASE=$< SPEF_SS=$(word 2,$^) SPEF_FF=$(word 3,$^) SDC=constraints/daejeon_attn.$*.sdc SDC_OUT=$@ PROJECT_DIR=$(CURDIR) \
	  MACRO_LIBS='$(daejeon_attn_MACRO_LIBS)' $(run_layout_script) flow/common/handoff_sdc.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(SPAN_HANDOFF)/manifest.txt: $(SPAN_HANDOFF_FILES)
	{ echo "level daejeon_attn after the SPAN ECO"; echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . || echo ' with local changes')"; \
	  echo "layout $$(sha256sum $($(SPAN)_FINAL)/6_final.def | cut -d' ' -f1) 6_final.def"; \
	  cd $(SPAN_HANDOFF) && sha256sum $(notdir $^); } > $@

.PHONY: handoff-span
handoff-span: $(SPAN_HANDOFF)/manifest.txt
