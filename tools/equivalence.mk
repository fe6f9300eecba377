# Equivalence of each level's final layout netlist to its RTL
EQUIV_SCRIPT := tools/equivalence.sh

define equivalence_rules
$(1)_EQUIV_NETLIST = $$(if $$(filter 6_final,$$($(1)_CHECK_STAGE)),$$($(1)_FINAL),$$($(1)_RESULTS))/$$($(1)_CHECK_STAGE).v
.PHONY: equivalence-$(1)
equivalence-$(1): $$($(1)_EQUIV_NETLIST) $$($(1)_RESULTS)/1_synth.v
	FLOW_HOME=$$(FLOW_HOME) $$(EQUIV_SCRIPT) $(1) $$($(1)_EQUIV_NETLIST) \
	  $$($(1)_BUILD)/synth/stages $$($(1)_BUILD)/equivalence $$(SRAM_LIBS_$(1))
endef

SRAM_LIBS_daejeon_attn := $(SRAM_LIBS)
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

.PHONY: equivalence
equivalence: $(foreach level,$(LEVELS),equivalence-$(level))
