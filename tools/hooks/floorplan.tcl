# laypnr: the floorplan run ends on the supply check. Timing waits for the placed run, since the scan
# inputs are still open.
check_run power_grid
