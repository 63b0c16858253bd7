# laypnr: the routed run ends on legal placement, connected supplies, built trees, complete wiring,
# no router or antenna violation. Setup and hold are left to the summary until the routed stage gets
# its own timing repair.
check_run {placement power_grid clocked routed route_violations antennas}
