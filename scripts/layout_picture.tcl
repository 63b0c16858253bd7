# Layout picture of a placed or routed DEF, for the README and the run records

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pins; nets and the upper layers hidden
set options {}
foreach name {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
    lappend options -display_option [list $name false]
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 1 || [$layer getType] eq "CUT"} {
        lappend options -display_option [list "Layers/[$layer getName]" false]
    }
}
save_image -resolution $::env(PICTURE_UM_PER_PIXEL) {*}$options $::env(PICTURE_PNG)
