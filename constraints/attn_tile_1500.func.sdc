# attn_tile, functional mode, 1.5 GHz grade (ps, fF)
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 667 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test control
# scan_en only opens the clock gates and selects the scan inputs, so it is held low in this mode.
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every tile port has a spine register on its far side and a tile register on
# ours. Of the 646 ps left after uncertainty, the spine side gets 388 ps (60%):
# its clock-to-output and up to 100 um of repeated wire over the SRAMs. The tile
# side keeps 258 ps for the wire between its edge and its port registers.
set outside [at_mean_arrival clk]
set tile_in_max 388
set tile_out_max 388

# A zero minimum leaves the spine flop and its wire as hold margin at the port registers.
set tile_in_min 0
set tile_out_min 0

# query load
set_input_delay {*}$outside -max $tile_in_max [get_ports {q_valid q_set q_row* q_data*}]
set_input_delay {*}$outside -min $tile_in_min [get_ports {q_valid q_set q_row* q_data*}]

# issue and key
set_input_delay {*}$outside -max $tile_in_max [get_ports {iss_valid iss_set iss_row* iss_first kv_k*}]
set_input_delay {*}$outside -min $tile_in_min [get_ports {iss_valid iss_set iss_row* iss_first kv_k*}]

# value
set_input_delay {*}$outside -max $tile_in_max [get_ports {kv_v_valid kv_v_sel kv_v[*]}]
set_input_delay {*}$outside -min $tile_in_min [get_ports {kv_v_valid kv_v_sel kv_v[*]}]

# partial score
set_output_delay {*}$outside -max $tile_out_max [get_ports {score_valid score[*]}]
set_output_delay {*}$outside -min $tile_out_min [get_ports {score_valid score[*]}]

# probability
set_input_delay {*}$outside -max $tile_in_max [get_ports {prob_valid prob_set prob_row* prob_first prob_v_sel prob_p* prob_shift*}]
set_input_delay {*}$outside -min $tile_in_min [get_ports {prob_valid prob_set prob_row* prob_first prob_v_sel prob_p* prob_shift*}]

# drain
set_input_delay {*}$outside -max $tile_in_max [get_ports {drain_valid drain_set drain_row*}]
set_input_delay {*}$outside -min $tile_in_min [get_ports {drain_valid drain_set drain_row*}]
set_output_delay {*}$outside -max $tile_out_max [get_ports {drain_rvalid drain_rdata*}]
set_output_delay {*}$outside -min $tile_out_min [get_ports {drain_rvalid drain_rdata*}]

# reset, registered by the spine for each tile
set_input_delay {*}$outside -max $tile_in_max [get_ports rst_n]
set_input_delay {*}$outside -min $tile_in_min [get_ports rst_n]

# scan chains, joined to the spine's chain registers
set_input_delay {*}$outside -max $tile_in_max [get_ports {scan_in*}]
set_input_delay {*}$outside -min $tile_in_min [get_ports {scan_in*}]
set_output_delay {*}$outside -max $tile_out_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min $tile_out_min [get_ports {scan_out*}]
