# PORT GROUPS
set edge_inputs [get_ports {edge_valid edge_data* active_valid active_data*}]
set edge_outputs [get_ports {edge_ready active_ready}]
set fill_inputs [get_ports {fill_valid fill_data*}]
set fill_outputs [get_ports fill_ready]
set psum_inputs [get_ports psum_ready]
set psum_outputs [get_ports {psum_valid psum_data*}]
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hrdata* hreadyout hresp}]

# Chains 0 to 15 shift on clk_core, chain 16 on hclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set bus_scan_inputs [get_ports {scan_in[16]}]
set bus_scan_outputs [get_ports {scan_out[16]}]

# INPUT DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# CLOCK CROSSINGS
# clk_core and hclk have no phase relation. Every path between them ends in a synchronizer or
# carries data held stable behind one, so each is bounded to one core cycle without the tree
# latencies, and its hold check, which has no meaning across the boundary, is removed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

# The bus reset's restart flag must reach the first flop of its synchronizer at the second
# clk_core edge after the hclk edge that raises it, where the interface counts its steps, so
# at 1.0 GHz its bound is half a core cycle, leaving the rest for the trees' skew and setup.
set_max_delay 500 -ignore_clock_latency -from [get_clocks hclk] -to [get_cells {u_core_cdc.u_control_restart_sync.stage?0?*}]

# CORE RESET
# rst_core_n is asynchronous to both clocks. In functional operation it enters only the reset
# synchronizer, whose first two flops clear on it, and in test mode it drives the core reset
# directly. Its delay is bounded to one core cycle, and a hold check has no meaning for it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
