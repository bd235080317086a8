# BIST mode

set constraints_dir [file dirname [info script]]
set core_tree_clock core_clk

source $constraints_dir/clocks_functional.sdc
source $constraints_dir/clocks_jtag.sdc

# Hold the scan clock, which only the scan modes use
set_case_analysis 0 [get_ports test_clk]

# Select the functional clocks at both tree roots
set_case_analysis 0 [get_ports test_mode]

# Hold the clock gates and scan flops out of shift
set_case_analysis 0 [get_ports scan_en]

# Leave the SRAM input select free, because BIST raises it at the full core clock in the cycle before the first March write and lowers it after the March, so its path to every macro pin is timed here.

source $constraints_dir/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_functional.sdc
source $constraints_dir/ports_jtag.sdc
source $constraints_dir/resets.sdc
source $constraints_dir/crossings.sdc
