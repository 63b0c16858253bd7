# The slack report ends on its own check: every register clocked, whatever the slack
check_run clocked
