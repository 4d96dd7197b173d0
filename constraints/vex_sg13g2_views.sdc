create_clock -name clk -period 5.555 [get_ports clk]
set_clock_uncertainty -setup 0.170 [get_clocks clk]
set_clock_uncertainty -hold 0.050 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The timing model is written from this file. It has no driving cell, because the model
# would count the driver's delay into every arc and the chip drives the ports with its own
# cells. scan_en is left free, so that scan_en and scan_in keep their setup and hold arcs.
# Port delays are left out, since the model's arcs do not depend on them.

# The spare register groups' clock gates have their functional enable tied low, and the timer
# then takes their gated clock as a constant, in shift too, where the test enable opens the
# gate, so a chain's arcs through the spare flops would go missing. The gated clock is held
# unknown, so that the spare flops are timed as clocked.
set_logic_dc [get_pins u_spares.u_register_*.u_gate.u_icg/GCLK]

# The configuration word's revision and status bits come from tie pairs, which the timer takes
# as constants, so the paths through their AND gates into the tracker would be neither timed
# nor repaired, and a metal-only change that moves a bit onto a spare flop would find them
# slow. The tie outputs and the gate inputs that they drive are held unknown, so that those
# paths are timed as live; the router's timer takes the value of the driving tie unless the
# loads are held too.
set_logic_dc [get_pins u_decode.u_config_tie_*.u_*/*]
set_logic_dc [get_pins -of_objects [get_nets -of_objects [get_pins u_decode.u_config_tie_*.u_*/*]] -filter "direction == input"]

# port load (pF)
set_load 0.015 [all_outputs]
