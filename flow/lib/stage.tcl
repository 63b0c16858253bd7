# Stage hand-over and hooks

proc open_stage {name} {
    read_db $::build/$name.odb
    read_sdc constraints/func.sdc
}

# Every endpoint must be timed and every input and output must have a delay
proc check_constraints {} {
    with_output_to_variable findings { check_setup -verbose }
    if {[string trim $findings] ne ""} {
        puts $findings
        error "constraints/func.sdc leaves parts of the design untimed"
    }
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_verilog $::build/$name.v
}

# A hook file of the tools folder runs where the flow names it, if it exists
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}
