# ----------------------------------------------------------------------------
# register_probes.tcl : tie the harness probes to both modules' registers
# ----------------------------------------------------------------------------

yosys flatten
yosys memory_map

proc tie {probe register} {
    yosys connect -set $probe $register
}

# Queue registers
foreach design {reference patched} {
    foreach lane {0 1} {
        foreach register {mask_head write_pointer read_pointer entry_valid} {
            tie "${design}_lane\[$lane\].$register" "u_$design.rebind_lane\[$lane\].$register"
        }
        foreach entry {0 1 2 3} {
            tie "${design}_lane\[$lane\].queue_entry\[$entry\].index" "u_$design.rebind_lane\[$lane\].entry_index\[$entry\]"
            tie "${design}_lane\[$lane\].queue_entry\[$entry\].mask" "u_$design.rebind_lane\[$lane\].entry_mask\[$entry\]"
        }
    }
}

foreach lane {0 1} {
    foreach register {leave_pending match_pending} {
        tie "patched_lane\[$lane\].$register" "u_patched.rebind_lane\[$lane\].$register"
    }
}

# Compare pair and valid bits
foreach design {reference patched} {
    foreach register {update_older_clear update_younger_clear older_stage_select older_high_select
                      older_low_select younger_stage_select younger_high_select younger_low_select} {
        tie "${design}_$register" "u_$design.$register"
    }
    foreach stage {0 1 2 3} {
        tie "${design}_stage\[$stage\].shadow_valid" "u_$design.valid_stage\[$stage\].shadow_valid"
        tie "${design}_stage\[$stage\].enable_latch" "u_$design.valid_stage\[$stage\].u_gate.u_cell.enable_latch"
    }
}

# An untied probe would read as a free input.
yosys check -assert
