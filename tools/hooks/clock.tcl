# laypnr: the clock run ends on legal placement, connected supplies, built trees and hold. The check
# timed is left out, since once the port delays count from the trees laypnr lists the AXI inputs that
# drive nothing as unconstrained endpoints. The placed run checks the constraints in full.
check_run {placement power_grid clocked hold}
