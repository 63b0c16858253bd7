# Cell choices of smu, shared by synthesis and layout

# Threshold flavours of the logic cells (flops and clock gates are RVT only)
set logic_vts {RVT LVT SLVT}

# The swap after the floorplan needs a scan twin for every functional flop, so the flops without one
# stay out: DFFHQx4 and DFFLQx4 (Q only), the set/reset flop and the latches. The fractional drives
# stay out as in the platform's own flow.
set dont_use_cells {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Scan flops come only from the swap, and clock gates only from the RTL
set synth_dont_use_cells {SDF*_ASAP7_75t_* ICGx*_ASAP7_75t_*}

# Scan twins, plain flop first
set scan_twins {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
    DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
    DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
    DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R
    DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R
}

set tap_cell TAPCELL_ASAP7_75t_R
set macro_cells {fakeram_256x128 fakeram7_64x256}
