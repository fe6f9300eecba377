# Scan shift and reset simulation checks

ifndef attn_tile_RESULTS
$(error scripts/checks_sim.mk needs the level rules of the Makefile first)
endif

include tools/sim.mk

SIM_CHECKS_DIR := $(BUILD_DIR)/sim_checks
SIM_TIMEOUT := 900

# The kit models each cell in its RVT flavour only. LVT and SLVT cells have the
# same function, so the run-time copy repeats every model under their names.
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
SIM_CELLS := $(SIM_CHECKS_DIR)/cells/asap7_cells.v
$(SIM_CELLS): $(KIT_CELL_MODELS)
	@test -n '$(KIT_CELL_MODELS)' || { echo "no cell models under $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(dir $@)
	for vt in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_CELL_MODELS) || exit 1; done > $@.new
	mv $@.new $@

# chains that the specification gives, and the blocks whose chains the top's pass
attn_tile_SCAN_CHAINS := 4
daejeon_attn_SCAN_CHAINS := 8
daejeon_attn_SIM_BLOCKS := attn_tile
# Every chain of a released level lies within 2% of the mean length.
attn_tile_SCAN_TRACE := --balance 2
daejeon_attn_SCAN_TRACE := --tiles-per-chain 2 --balance 2

# models that neither the RTL nor the netlist carries
attn_tile_SIM_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv
daejeon_attn_SIM_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
attn_tile_NETLIST_MODELS :=
daejeon_attn_NETLIST_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

define sim_check_rules
$(1)_RESET_STATE ?= tb/$(1)_reset_state.sv
$(1)_SIM_NETLIST ?= $$(if $$(filter 6_final,$$($(1)_CHECK_STAGE)),$$($(1)_FINAL),$$($(1)_RESULTS))/$$($(1)_CHECK_STAGE).v
$(1)_SIM_RTL ?= $$($(1)_RTL)
$(1)_SIM_BLOCK_NETLISTS = $$(foreach block,$$($(1)_SIM_BLOCKS),$$($$(block)_SIM_NETLIST))
$(1)_SIM_NETLISTS = $$(abspath $$($(1)_SIM_BLOCK_NETLISTS) $$($(1)_SIM_NETLIST))

.PHONY: scan-shift-$(1) reset-sim-rtl-$(1) reset-sim-netlist-$(1)

# chains traced in the netlist, then shifted
scan-shift-$(1): $$($(1)_SIM_NETLIST) $$($(1)_SIM_BLOCK_NETLISTS) $$(SIM_CELLS)
	@rm -rf $$(SIM_CHECKS_DIR)/scan-$(1) && mkdir -p $$(SIM_CHECKS_DIR)/scan-$(1)
	python3 scripts/scan_chains.py $$($(1)_SIM_NETLIST) --top $(1) --chains $$($(1)_SCAN_CHAINS) \
	  $$(foreach block,$$($(1)_SIM_BLOCKS),--block $$(block)=$$($$(block)_SIM_NETLIST)) $$($(1)_SCAN_TRACE) \
	  --json $$(SIM_CHECKS_DIR)/scan-$(1)/chains.json --plusargs $$(SIM_CHECKS_DIR)/scan-$(1)/chains.args
	printf '%s\n' $$(abspath $$(SIM_CELLS) $$($(1)_NETLIST_MODELS)) $$($(1)_SIM_NETLISTS) \
	  $$(abspath tb/scan_shift_check.sv tb/$(1)_scan_tb.sv) > $$(SIM_CHECKS_DIR)/scan-$(1)/files.f
	cat $$(SIM_CHECKS_DIR)/scan-$(1)/chains.args >> $$(SIM_CHECKS_DIR)/scan-$(1)/files.f
	python3 scripts/sim_check.py --log $$(SIM_CHECKS_DIR)/scan-$(1)/shift.log --timeout $$(SIM_TIMEOUT) \
	  --pass-line 'SCAN PASS' --chains $$(SIM_CHECKS_DIR)/scan-$(1)/chains.json \
	  -- $$(call simulate_netlist,$(1)_scan_tb,$$(SIM_CHECKS_DIR)/scan-$(1)/files.f)

# reset from X on the RTL, with the state that the reset clears
reset-sim-rtl-$(1):
	@test -n '$$($(1)_SIM_RTL)' || { echo "designs/$(1).json lists no RTL"; exit 1; }
	@rm -rf $$(SIM_CHECKS_DIR)/reset-rtl-$(1) && mkdir -p $$(SIM_CHECKS_DIR)/reset-rtl-$(1)
	printf '%s\n' $$(abspath $$($(1)_SIM_RTL) $$($(1)_SIM_MODELS) $$($(1)_RESET_STATE) tb/$(1)_reset_tb.sv) \
	  > $$(SIM_CHECKS_DIR)/reset-rtl-$(1)/files.f
	python3 scripts/sim_check.py --log $$(SIM_CHECKS_DIR)/reset-rtl-$(1)/reset.log --timeout $$(SIM_TIMEOUT) \
	  --pass-line 'RESET PASS' --require '^reset: [1-9][0-9]* state items checked, 0 unknown' \
	  -- $$(call simulate,$(1)_reset_tb,$$(SIM_CHECKS_DIR)/reset-rtl-$(1)/files.f)

# reset from X on the layout netlist, ports only
reset-sim-netlist-$(1): $$($(1)_SIM_NETLIST) $$($(1)_SIM_BLOCK_NETLISTS) $$(SIM_CELLS)
	@rm -rf $$(SIM_CHECKS_DIR)/reset-netlist-$(1) && mkdir -p $$(SIM_CHECKS_DIR)/reset-netlist-$(1)
	printf '%s\n' $$(abspath $$(SIM_CELLS) $$($(1)_NETLIST_MODELS)) $$($(1)_SIM_NETLISTS) \
	  $$(abspath tb/reset_state_netlist.sv tb/$(1)_reset_tb.sv) > $$(SIM_CHECKS_DIR)/reset-netlist-$(1)/files.f
	python3 scripts/sim_check.py --log $$(SIM_CHECKS_DIR)/reset-netlist-$(1)/reset.log --timeout $$(SIM_TIMEOUT) \
	  --pass-line 'RESET PASS' \
	  -- $$(call simulate_netlist,$(1)_reset_tb,$$(SIM_CHECKS_DIR)/reset-netlist-$(1)/files.f)

endef

$(foreach level,$(LEVELS),$(eval $(call sim_check_rules,$(level))))

.PHONY: sim-checks scan-shift reset-sim
scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))
reset-sim: $(foreach level,$(LEVELS),reset-sim-rtl-$(level) reset-sim-netlist-$(level))
sim-checks: scan-shift reset-sim
