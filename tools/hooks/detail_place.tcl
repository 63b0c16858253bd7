# laypnr: the placed run ends on legal placement, connected supplies and a fully timed design
check_run {placement power_grid timed}
