# Release 1.3 database from the DEF with the changed nets routed, for the release's own finishing
# stage

source flow/smu/setup.tcl
set eco_build $::env(ECO_BUILD)
read_def $eco_build/routed.def

# Supply rules as the power grid stage sets them, which a DEF does not carry either
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Nor does it carry dont_touch, so the spare gates and tie cells get it again, used ones included
hold_spare_gates
write_db $eco_build/eco.odb
