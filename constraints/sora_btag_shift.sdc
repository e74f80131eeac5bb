# Sora-BTAG scan shift mode

# Times in ps and loads in fF, as in the ASAP7 Liberty
set_units -time ps -capacitance fF

set core_period 10000
set ring_period 10000

# Clocks
# Both clock ports carry the 100 MHz shift clock. They stay two clocks, because the chains keep to one clock each.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so their delays are derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]

# Scan enable
# Hold scan_en at 1 for shift. This also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
# Every port has 4 ns of the 10 ns shift period outside the block.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Core-side ports, with chains 0 to 4 on the core flops
set core_inputs [get_ports {trk_valid trk_data[*] bus_in[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {bus_out[*] score_valid score_data[*] score_err[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring-side ports, with chains 5 to 7 on the ring bytes
set ring_inputs [get_ports {ring_shift ring_din[*] scan_in[5] scan_in[6] scan_in[7]}]
set ring_outputs [get_ports {ring_dout[*] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Reset inputs
# Each reset pin is asynchronous to both clocks and reaches only the first flop of its own synchronizer.
# Bound the pin to that flop by one period of its clock, and check no hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# The layout flow gives the reset pins an arrival, because the timer applies a bound from an input only
# once it has one and the flow stops on an unconstrained endpoint. Sign-off reads the pins as asynchronous.
if {[info exists ::flow_timing] && $::flow_timing} {
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
  set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
}

# Ring activity flag
# The flag crosses into the core through a two-flop synchronizer. During shift the synchronizer takes its
# scan input, so the functional crossing keeps the 2 ns bound of the functional mode and no hold check.
set ring_flag_bound 2000
set ring_flag [get_cells -hierarchical *u_cfg_ring/ring_active*]
set ring_flag_sync [get_pins -hierarchical *u_ring_flag_sync/meta*/D]
set_max_delay $ring_flag_bound -ignore_clock_latency -from $ring_flag -to $ring_flag_sync
set_false_path -hold -from $ring_flag -to $ring_flag_sync

# Static configuration
# The ring bytes feed the core datapath directly. During shift every core flop takes its scan input, so the
# functional crossing keeps the bound of the functional mode and no hold check.
set ring_bytes [get_cells -hierarchical *u_cfg_ring/*group_q*]
set_max_delay $ring_period -ignore_clock_latency -from $ring_bytes -to [get_clocks core_clk]
set_false_path -hold -from $ring_bytes -to [get_clocks core_clk]
