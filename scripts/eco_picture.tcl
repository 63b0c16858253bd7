# Picture of a metal-only change: the cells, and the wiring of the changed nets alone. The other
# nets lose their wiring in this session only, since the picture cannot single out a net.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

set in [open $::env(PICTURE_NETS)]
set changed [split [string trim [read $in]] \n]
close $in
foreach net [[ord::get_db_block] getNets] {
    if {[$net getName] ni $changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Power wiring hidden
set options {}
foreach name {Nets/Power Nets/Ground} {
    lappend options -display_option [list $name false]
}
save_image -resolution $::env(PICTURE_UM_PER_PIXEL) {*}$options $::env(PICTURE_PNG)
