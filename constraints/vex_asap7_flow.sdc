create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is left free here, so that placement and repair see the shift paths beside the
# functional ones. Sign-off holds it low by case analysis in the functional mode only.

# The spare register groups' clock gates have their functional enable tied low, and the timer
# then takes their gated clock as a constant, in shift too, where the test enable opens the
# gate, so the spare flops and the scan inputs that they drive would go untimed. The gated
# clock is held unknown, so that the spare flops are timed as clocked in every mode, which in
# functional use, where they hold, is only pessimistic.
set_logic_dc [get_pins u_spares.u_register_*.u_gate.u_icg/GCLK]

# The configuration word's revision and status bits come from tie pairs, which the timer takes
# as constants, so the paths through their AND gates into the tracker would be neither timed
# nor repaired, and a metal-only change that moves a bit onto a spare flop would find them
# slow. The tie outputs and the gate inputs that they drive are held unknown, so that those
# paths are timed as live; the router's timer takes the value of the driving tie unless the
# loads are held too.
set_logic_dc [get_pins u_decode.u_config_tie_*.u_*/*]
set_logic_dc [get_pins -of_objects [get_nets -of_objects [get_pins u_decode.u_config_tie_*.u_*/*]] -filter "direction == input"]

# port drive and load (ps, fF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period 1111

# issue, completion and scalar multiply, west edge
set west_inputs [get_ports {rst_n issue_valid issue_op[*] issue_scalar[*] mul_valid mul_op[*] mul_a[*] mul_b[*]}]
set west_outputs [get_ports {issue_ready completion_valid completion_data[*] mul_ready mul_result_valid mul_result[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# tcm request and response, notch edges
set tcm_inputs [get_ports {tcm_req_ready tcm_rsp_valid tcm_rsp_data[*]}]
set tcm_outputs [get_ports {tcm_req_valid tcm_req_write tcm_req_addr[*] tcm_req_wdata[*] tcm_req_be[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $period}] $tcm_inputs
set_input_delay {*}$outside -min 0 $tcm_inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $tcm_outputs
set_output_delay {*}$outside -min 0 $tcm_outputs

# scan, south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.35 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.35 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
