# The class report ends on its own check: every endpoint timed, whatever the slack and on an unlegalized placement
check_run timed
