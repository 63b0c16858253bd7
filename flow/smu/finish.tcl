# smu finishing: filler cells, supplies, final database, DEF, netlist and GDS

source flow/smu/setup.tcl
open_stage slew
set final $build/final
file mkdir $final

# Fill
# Plain fillers close every row, so each n-well run reaches a tap. Gaps are filled in the threshold
# flavour of their neighbours, so every flavour needs its fillers. Decap cells stay out, since their
# metal can break spacing to wires that are already routed.
set filler_cells {}
foreach vt $logic_vts {
    set flavour [string map {VT {}} $vt]
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
# The placement blockages only steered the placer, and the rows under them need fill like any
# other, or their n-wells are cut off from the taps.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
run_hook finish

write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells $filler_cells $final/$design.v

# GDS
# The fakeram views ship no layout, so the eight macros stay empty cells at their places
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set libraries {}
foreach vt $logic_vts {
    set flavour [string map {VT {}} $vt]
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    lappend libraries $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
foreach macro $macro_cells {
    lappend lefs $platform/lef/$macro.lef
}
exec klayout -zz -r flow/lib/merge_gds.py -rd tech=$platform/KLayout/asap7.lyt -rd lefs=$lefs \
    -rd cells=$libraries -rd top=$design -rd def_file=$final/$design.def -rd out=$final/$design.gds \
    -rd allow_empty=[join $macro_cells |] >@ stdout 2>@ stderr
