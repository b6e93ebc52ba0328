# CLK_CORE
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# HCLK
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# TEST CONTROLS
# In functional operation the scan muxes pass functional data, the clock gates follow their
# enables and the core reset goes through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] sgu_common.sdc]

# LOADS
set_load 5 $edge_outputs
set_load 5 $fill_outputs
set_load 5 $psum_outputs
set_load 10 $bus_outputs
set_load 10 $core_scan_outputs
set_load 10 $bus_scan_outputs

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bus_outside [at_mean_arrival hclk]

# EDGE AND ACTIVE STREAMS
set_input_delay {*}$core_outside -max 445 $edge_inputs
set_input_delay {*}$core_outside -min 0 $edge_inputs
set_output_delay {*}$core_outside -max 445 $edge_outputs
set_output_delay {*}$core_outside -min 0 $edge_outputs

# FILL STREAM
set_input_delay {*}$core_outside -max 610 $fill_inputs
set_input_delay {*}$core_outside -min 0 $fill_inputs
set_output_delay {*}$core_outside -max 610 $fill_outputs
set_output_delay {*}$core_outside -min 0 $fill_outputs

# PARTIAL-SUM STREAM
set_input_delay {*}$core_outside -max 500 $psum_inputs
set_input_delay {*}$core_outside -min 0 $psum_inputs
set_output_delay {*}$core_outside -max 500 $psum_outputs
set_output_delay {*}$core_outside -min 0 $psum_outputs

# AHB
set_input_delay {*}$bus_outside -max 1670 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1670 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# SCAN
set_input_delay {*}$core_outside -max [expr {$core_period / 2.0}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2.0}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$bus_outside -max [expr {$bus_period / 2.0}] $bus_scan_inputs
set_input_delay {*}$bus_outside -min 0 $bus_scan_inputs
set_output_delay {*}$bus_outside -max [expr {$bus_period / 2.0}] $bus_scan_outputs
set_output_delay {*}$bus_outside -min 0 $bus_scan_outputs
