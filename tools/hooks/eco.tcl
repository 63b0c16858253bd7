# laypnr: the routed ECO run ends on legal placement, connected supplies, built trees, complete wiring
# and no router or antenna violation. Its timing is read from the extracted wires in the summary.
check_run {placement power_grid clocked routed route_violations antennas}
