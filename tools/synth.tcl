# Synthesis of the smu block at the slow corner (gatesyn script)
# Run from the repository root: gatesyn tools/synth.tcl OUT_DIR RTL_FILES...

set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)

set_thread_count $::env(THREADS)

source flow/smu/cells.tcl

# Libraries
# Flops and clock gates come from the RVT sequential library alone. The fakeram views are in ns and pF,
# so they are read last and the first library sets the units (ps, fF).
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt $logic_vts {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro $macro_cells {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $logic_vts {
    read_lef -library $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef -library $platform/lef/$macro.lef
}

set_dont_use [concat $dont_use_cells $synth_dont_use_cells]

# Leakier twins count as larger, which keeps SLVT well under its limit and leaves room for the
# repairs of layout
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Registers
# Every register of the text keeps its name and polarity, so the scan swap finds a DFFHQN for each and
# the equivalence check can match them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n cfg_rst_n}

# Cells are grouped by the module that they come from, across borders that stay open to optimization,
# so reports count cells by unit and the floorplan finds the lane network by name
set_keep_hierarchy -all -across

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
