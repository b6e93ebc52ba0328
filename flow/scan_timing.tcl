# TEST CONTROLS
# The functional constraints hold scan_en and test_mode at 0.  The layout
# times them as ordinary core inputs instead, so that the scan enable tree
# gets sized and the shift paths (QN to SI) get their hold repair; the
# sign-off modes hold them by case analysis again.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set_input_delay -clock clk_core -max [expr {[get_property [get_clocks clk_core] period] / 2.0}] $test_controls
set_input_delay -clock clk_core -min 0 $test_controls

# The tester changes scan_en and test_mode only while the clocks are
# stopped, and sign-off keeps both constant in each mode, so their paths
# get no hold repair.
set_false_path -hold -from $test_controls
