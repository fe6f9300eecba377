# daejeon_attn, functional mode, 1.5 GHz grade (ps, fF)
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 667 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk, asynchronous to clk
create_clock -name pclk -period 5000 [get_ports pclk]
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
# scan_en and test_mode only select scan inputs, open clock gates and bypass the
# reset synchronizers, so both are held low in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# ingress stream, 434 ps (65%) outside
set ingress_inputs [get_ports {in_tdata* in_tuser* in_tlast in_tvalid}]
set_input_delay {*}$on_clk -max 434 $ingress_inputs
set_input_delay {*}$on_clk -min 0 $ingress_inputs
set_output_delay {*}$on_clk -max 434 [get_ports in_tready]
set_output_delay {*}$on_clk -min 0 [get_ports in_tready]

# egress stream, 267 ps (40%) outside
set egress_outputs [get_ports {out_tdata* out_tuser* out_tlast out_tvalid}]
set_output_delay {*}$on_clk -max 267 $egress_outputs
set_output_delay {*}$on_clk -min 0 $egress_outputs
set_input_delay {*}$on_clk -max 267 [get_ports out_tready]
set_input_delay {*}$on_clk -min 0 [get_ports out_tready]

# APB, 2.5 ns outside
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$on_pclk -max 2500 $apb_inputs
set_input_delay {*}$on_pclk -min 0 $apb_inputs
set_output_delay {*}$on_pclk -max 2500 $apb_outputs
set_output_delay {*}$on_pclk -min 0 $apb_outputs

# Resets, each on its own clock. They are timed by the bounds below, which
# ignore clock latency, so their input delays count from the clock edge
# itself and not from a register's arrival.
set_input_delay -clock clk -max 334 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max 2500 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]

# The resets assert asynchronously and release through two synchronizer flops,
# so their arrival at the clear pins is bounded by one period of their clock
# instead of checked for recovery and removal.
set_max_delay 667 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# scan chains, half a period outside. The last chain ends on the pclk flops.
set_input_delay {*}$on_clk -max 334 [get_ports {scan_in*}]
set_input_delay {*}$on_clk -min 0 [get_ports {scan_in*}]
set_output_delay {*}$on_clk -max 334 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$on_clk -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$on_pclk -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$on_pclk -min 0 [get_ports {scan_out[7]}]

# Each chain ends on a tile of its column, up to 250 um from the south pins,
# and in this mode scan_out only shows the last chain flop, which nothing at
# the chip reads. Likewise scan_in only reaches scan inputs that scan_en,
# held low here, leaves unselected, and the first flop of a chain can sit
# 100 um or more from its pin. Setup from and to these ports is therefore not
# checked here. Hold stays, and the shift mode times the same paths at its
# own rate.
set_false_path -setup -to [get_ports {scan_out[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]

# clk and pclk crossing
# The APB request and its held data cross by a four-phase handshake through two
# synchronizer flops each way. Bounding every crossing path to one clk period
# keeps the held data ahead of the synchronized request; hold does not apply.
set_max_delay 667 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
