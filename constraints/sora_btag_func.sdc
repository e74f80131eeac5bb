# Sora-BTAG functional mode

# Times in ps and loads in fF, as in the ASAP7 Liberty
set_units -time ps -capacitance fF

set core_period 1000
set ring_period 10000

# Clocks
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
# Hold scan_en at 0, because scan shift is timed as its own mode. The flow sets ::scan_en_free to leave it
# free, so that placement and repair also see the shift paths into the scan data pins.
if {[info exists ::scan_en_free] && $::scan_en_free} {
    # Take no path from scan_en, which is static in both modes and held by case analysis in sign-off
    set_false_path -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads. The hand-off timing views are written without the driving cell, which the
# model would otherwise count into every arc; the integrating level adds its own drivers.
if {![info exists ::views_timing] || !$::views_timing} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Track input from the adjacent sorter
set track_inputs [get_ports {trk_valid trk_data[*]}]
set_input_delay {*}$core_outside -max 400 $track_inputs
set_input_delay {*}$core_outside -min 0 $track_inputs

# Bus in and out
set_input_delay {*}$core_outside -max 450 [get_ports {bus_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {bus_in[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports {bus_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {bus_out[*]}]

# Scores and status to the global-trigger interface
set score_outputs [get_ports {score_valid score_data[*] score_err[*]}]
set_output_delay {*}$core_outside -max 550 $score_outputs
set_output_delay {*}$core_outside -min 0 $score_outputs

# Configuration ring
set ring_inputs [get_ports {ring_shift ring_din[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_dout[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_dout[*]}]

# Scan ports
# Chains 0 to 4 hold core flops and chains 5 to 7 ring bytes. The scan inputs get the track input's budget
# on the core chains, which their short paths to the scan data pins meet.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set ring_scan_inputs [get_ports {scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set ring_scan_outputs [get_ports {scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$ring_outside -max 4000 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$ring_outside -max 4000 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# The scan outputs carry chain data only during shift, which the shift mode times at 100 MHz. In functional
# mode they show the last flop of each chain and nothing samples them.
set_false_path -to [get_ports {scan_out[*]}]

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
# The flag crosses into the core through a two-flop synchronizer. Bound the path to the first flop to
# 2 ns, because the 50 ns wait after a load and the 48-cycle minimum core reset count this delay on top
# of the 32-cycle guard. The guard covers the crossing, so it needs no hold check.
set ring_flag_bound 2000
set ring_flag [get_cells -hierarchical *u_cfg_ring/ring_active*]
set ring_flag_sync [get_pins -hierarchical *u_ring_flag_sync/meta*/D]
set_max_delay $ring_flag_bound -ignore_clock_latency -from $ring_flag -to $ring_flag_sync
set_false_path -hold -from $ring_flag -to $ring_flag_sync

# Static configuration
# The ring bytes feed the core datapath directly. They change only while the ring loads, when no event is
# in flight, and the core waits 32 cycles after the synchronized flag falls. Bound the crossing by one ring
# period so that those cycles cover it, and check no hold.
set ring_bytes [get_cells -hierarchical *u_cfg_ring/*group_q*]
set_max_delay $ring_period -ignore_clock_latency -from $ring_bytes -to [get_clocks core_clk]
set_false_path -hold -from $ring_bytes -to [get_clocks core_clk]
