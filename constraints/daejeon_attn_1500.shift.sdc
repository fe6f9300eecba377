# daejeon_attn, scan shift, 1.5 GHz grade (ps, fF): shift runs at 100 MHz in both grades
source /opt/signoff/sdc.tcl

# clk and pclk at the shift rate, in phase, from one tester clock. Paths between
# them are timed as synchronous here, which covers the lockup latch where the
# last chain passes to the pclk flops.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# test controls
# Shifting holds scan_en high, which selects every scan input and opens every
# clock gate, and test_mode high, which hands the reset pins to the tester.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts, and test_mode hands
# them to the flops' clear pins directly.
set_case_analysis 1 [get_ports {rst_n presetn}]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# While shifting, the ports face the tester. 3 ns (30%) outside leaves 7 ns inside.
set shift_outside 3000

# scan chains
set_input_delay {*}$on_clk -max $shift_outside [get_ports {scan_in*}]
set_input_delay {*}$on_clk -min 0 [get_ports {scan_in*}]
set_output_delay {*}$on_clk -max $shift_outside [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$on_clk -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$on_pclk -max $shift_outside [get_ports {scan_out[7]}]
set_output_delay {*}$on_pclk -min 0 [get_ports {scan_out[7]}]

# functional inputs, held by the tester
set clk_inputs [get_ports {in_tdata* in_tuser* in_tlast in_tvalid out_tready}]
set_input_delay {*}$on_clk -max $shift_outside $clk_inputs
set_input_delay {*}$on_clk -min 0 $clk_inputs
set pclk_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay {*}$on_pclk -max $shift_outside $pclk_inputs
set_input_delay {*}$on_pclk -min 0 $pclk_inputs

# functional outputs
set clk_outputs [get_ports {in_tready out_tdata* out_tuser* out_tlast out_tvalid}]
set_output_delay {*}$on_clk -max $shift_outside $clk_outputs
set_output_delay {*}$on_clk -min 0 $clk_outputs
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$on_pclk -max $shift_outside $pclk_outputs
set_output_delay {*}$on_pclk -min 0 $pclk_outputs

# clk and pclk crossings
# scan_en selects the scan input of every scan flop here, so the functional D
# inputs of the crossings between clk and pclk, whose trees stand 300 ps apart,
# capture nothing while shifting and have no hold to keep. Scan inputs stay
# checked, and the chain's one pass between the trees goes through its lockup
# latch.
set clk_d [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
set pclk_d [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "name == D"]
set_false_path -hold -from [get_clocks pclk] -to $clk_d
set_false_path -hold -from [get_clocks clk] -to $pclk_d
# Likewise scan_en holds every clock gate open through its test enable, so
# their enable inputs, all in the clk domain, take nothing from pclk here.
set clk_gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]
set_false_path -hold -from [get_clocks pclk] -to $clk_gate_enables
