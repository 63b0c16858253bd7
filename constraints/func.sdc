# Functional mode of smu (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name cfg_clk -period 1666 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip keeps the two clock pins within 30 ps of each other, and that skew adds to every path
# between the clocks, because the block's own trees cannot see it.
set_clock_uncertainty -setup 57 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 57 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 38 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 38 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Scan enable is held low by the tester outside shift
set_case_analysis 0 [get_ports scan_en]

# Spare cells
# A spare clock gate has its enable tied low, so with scan enable low its clock is a constant and
# the spare flops and the scan links around them would go untimed. Timing takes the gates as open,
# as a metal-only change that uses a spare flop will leave them. This adds checks and removes none.
# The clusters are made at placement, so synthesis and the floorplan find none.
set spare_enables [get_pins -quiet spare_*_gate0/ENA]
if {[llength $spare_enables] > 0} { set_case_analysis 1 $spare_enables }

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram Liberty views are typical only (0.7 V, 25 C), so their arcs get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# East streams
set east_inputs [get_ports {upd_* res_* fill_* drain_*} -filter "direction == input"]
set east_outputs [get_ports {upd_* res_* fill_* drain_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 360 $east_inputs
set_input_delay {*}$core_outside -min 0 $east_inputs
set_output_delay {*}$core_outside -max 360 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# AXI4-Lite and interrupt
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* irq} -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 890 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 890 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# Scan pins, 40% of the period of the chain's clock (chain 15 is on cfg_clk)
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 333 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 333 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 666 [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max 666 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asserted and released at any time relative to their clocks and enter only
# through their two-flop synchronizers. They are launched from the ideal clock edge, not from the
# mean arrival at the registers, and bounded by one core_clk period from pin to first stage with
# the tree's latency left out, so the bound holds whatever the trees' insertion delay.
set_input_delay -clock core_clk -max 0 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk -max 0 [get_ports cfg_rst_n]
set_input_delay -clock cfg_clk -min 0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 833 -from [get_ports {core_rst_n cfg_rst_n}]
# A synchronizer takes the reset at any time relative to its clock, so the pins have no hold requirement.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
