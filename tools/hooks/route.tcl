# laypnr: the routed run ends on legal placement, connected supplies, built trees, complete wiring,
# no router or antenna violation. Setup and hold are repaired on the global routes and read from the
# extracted wires in the summary, so they do not stop the run.
check_run {placement power_grid clocked routed route_violations antennas}
