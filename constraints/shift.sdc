# Scan shift mode of smu at 200 MHz (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Up to 30 ps of skew between the two clock pins adds to paths between the clocks
set_clock_uncertainty -setup 57 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 57 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 38 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 38 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The tester holds both resets inactive for the whole shift. scan_en is timed as an input, since it
# falls ahead of each capture edge and rises after it.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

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

# Every port gets 2.0 ns outside, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Core side: east streams, chains 0 to 14 and the core reset
set core_inputs [get_ports {upd_* res_* fill_* drain_* scan_en core_rst_n} -filter "direction == input"]
set core_outputs [get_ports {upd_* res_* fill_* drain_*} -filter "direction == output"]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register side: AXI4-Lite, interrupt, chain 15 and the cfg reset
set cfg_inputs [get_ports {s_axi_* scan_in[15] cfg_rst_n} -filter "direction == input"]
set cfg_outputs [get_ports {s_axi_* irq scan_out[15]} -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs
