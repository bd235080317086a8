# Scan capture mode

set constraints_dir [file dirname [info script]]
set core_tree_clock test_clk

source $constraints_dir/clocks_scan.sdc
source $constraints_dir/clocks_jtag.sdc

# Hold the functional clocks, which the scan modes leave unused behind the tree roots
set_case_analysis 0 [get_ports {core_clk reg_clk}]

# Select the test clock at both tree roots and bypass the macros' read data
set_case_analysis 1 [get_ports test_mode]

# Leave scan_en free, because it falls before the capture edge and rises before the next shift edge within the tester's 2.5 ns budget, so its whole tree is timed here with both the capture and the shift paths.

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_scan.sdc
source $constraints_dir/ports_jtag.sdc
source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
