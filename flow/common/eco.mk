# Timing ECO of each level on its routed layout

ifndef attn_tile_RESULTS
$(error flow/common/eco.mk needs the level rules of the Makefile first)
endif

define eco_rules
$(1)_ECO := $$($(1)_BUILD)/eco
$(1)_ECO_ORFS = $$($(1)_ORFS) LOG_DIR=$$($(1)_ECO)/logs REPORTS_DIR=$$($(1)_ECO)/reports
$(1)_SIGNOFF_INPUTS ?= signoff/$(1).toml signoff/$(1).limits.toml $$(wildcard constraints/$(1).*.sdc) designs/$(1).json

# sign-off's extraction of the routed layout, before the ECO
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/eco_parasitics,$$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.gds $$($(1)_SIGNOFF_INPUTS) $$($(1)_SIGNOFF_VIEWS),parasitics,$$($(1)_ECO)/parasitics/SS.spef))
$$($(1)_BUILD)/keys/eco_parasitics: | $$($(1)_RESULTS)/6_final.def $$($(1)_RESULTS)/6_final.gds $$($(1)_SIGNOFF_VIEWS)
$$($(1)_ECO)/parasitics/SS.spef: $$($(1)_BUILD)/keys/eco_parasitics
	rm -rf $$($(1)_ECO)/parasitics && mkdir -p $$($(1)_ECO)
	signoff run signoff/$(1).toml -D layout=$$($(1)_RESULTS) --only parasitics --out $$($(1)_ECO)/signoff \
	  > $$($(1)_ECO)/parasitics.log 2>&1 || { tail $$($(1)_ECO)/parasitics.log; exit 1; }
	mkdir -p $$($(1)_ECO)/parasitics
	cp $$($(1)_ECO)/signoff/parasitics/FF.spef $$($(1)_ECO)/parasitics/
	cp $$($(1)_ECO)/signoff/parasitics/SS.spef $$@
	{ cat $$<; sha256sum < $$@; } > $$@.key

# repair on those parasitics; LEVEL_ECO_ARGS adds the level's own settings
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/eco,$$($(1)_RESULTS)/6_final.odb $$($(1)_ECO)/parasitics/SS.spef $$($(1)_ECO)/parasitics/FF.spef flow/common/eco.tcl $$($(1)_LAYOUT_INPUTS),$$($(1)_SETTINGS) $$($(1)_ECO_ARGS),$$($(1)_FINAL)/6_1_fill.odb))
$$($(1)_BUILD)/keys/eco: | $$($(1)_ECO)/parasitics/SS.spef $$($(1)_RESULTS)/6_final.odb
$$($(1)_FINAL)/6_1_fill.odb: $$($(1)_BUILD)/keys/eco
	mkdir -p $$($(1)_ECO)/logs $$($(1)_ECO)/reports $$($(1)_FINAL)
	$$($(1)_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_RESULTS=$$($(1)_FINAL) ECO_SPEF_SLOW=$$($(1)_ECO)/parasitics/SS.spef ECO_SPEF_FAST=$$($(1)_ECO)/parasitics/FF.spef \
	  $$($(1)_ECO_ARGS)
	{ cat $$<; sha256sum < $$@; } > $$@.key

# the flow's final report and GDS of the repaired layout
$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/eco_final,$$($(1)_FINAL)/6_1_fill.odb $$($(1)_LAYOUT_INPUTS) $$($(1)_FINAL_HOOKS),$$($(1)_SETTINGS),$$($(1)_FINAL)/6_final.odb))
$$($(1)_BUILD)/keys/eco_final: | $$($(1)_FINAL)/6_1_fill.odb
$$($(1)_FINAL)/6_final.odb: $$($(1)_BUILD)/keys/eco_final
	$$($(1)_ECO_ORFS) RESULTS_DIR=$$($(1)_FINAL) do-6_report
	cp $$($(1)_FINAL)/6_1_fill.sdc $$($(1)_FINAL)/6_final.sdc
	{ cat $$<; sha256sum < $$@; } > $$@.key

$$($(1)_FINAL)/6_final.def $$($(1)_FINAL)/6_final.v: $$($(1)_FINAL)/6_final.odb

$$(eval $$(call key_rule,$$($(1)_BUILD)/keys/eco_gds,$$($(1)_FINAL)/6_final.odb $$($(1)_LAYOUT_INPUTS) $$($(1)_GDS_INPUTS),$$($(1)_SETTINGS),$$($(1)_FINAL)/6_final.gds))
$$($(1)_BUILD)/keys/eco_gds: | $$($(1)_FINAL)/6_final.odb $$($(1)_GDS_INPUTS)
$$($(1)_FINAL)/6_final.gds: $$($(1)_BUILD)/keys/eco_gds
	$$($(1)_ECO_ORFS) RESULTS_DIR=$$($(1)_FINAL) do-gds
	{ cat $$<; sha256sum < $$@; } > $$@.key

.PHONY: $(1)-eco
$(1)-eco: $$($(1)_FINAL)/6_final.gds $$($(1)_FINAL)/6_final.def
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))
