# attn_tile, scan shift, 1.5 GHz grade (ps, fF): shift runs at 100 MHz in both grades
source /opt/signoff/sdc.tcl

# clk at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test control
# Shifting holds scan_en high, which selects every scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# While shifting, the ports face the spine's chain registers or held tester
# inputs. 3 ns (30%) outside leaves 7 ns inside, far more than any scan hop needs.
set outside [at_mean_arrival clk]
set shift_in_max 3000
set shift_out_max 3000

# A zero minimum leaves the spine flop and its wire as hold margin at the port registers.
set shift_in_min 0
set shift_out_min 0

# scan chains
set_input_delay {*}$outside -max $shift_in_max [get_ports {scan_in*}]
set_input_delay {*}$outside -min $shift_in_min [get_ports {scan_in*}]
set_output_delay {*}$outside -max $shift_out_max [get_ports {scan_out*}]
set_output_delay {*}$outside -min $shift_out_min [get_ports {scan_out*}]

# functional inputs and reset, held while shifting
set held_inputs [get_ports {rst_n q_* iss_* kv_* prob_* drain_valid drain_set drain_row*}]
set_input_delay {*}$outside -max $shift_in_max $held_inputs
set_input_delay {*}$outside -min $shift_in_min $held_inputs

# functional outputs
set_output_delay {*}$outside -max $shift_out_max [get_ports {score_valid score[*] drain_rvalid drain_rdata*}]
set_output_delay {*}$outside -min $shift_out_min [get_ports {score_valid score[*] drain_rvalid drain_rdata*}]
