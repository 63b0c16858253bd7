# laypnr: the slew ECO run ends as the routed ECO run does, on legal placement, connected supplies,
# built trees, complete wiring and no router or antenna violation.
check_run {placement power_grid clocked routed route_violations antennas}
