# laypnr: the final run ends on legal placement with fillers, connected supplies and complete wiring
check_run {placement power_grid routed route_violations}
