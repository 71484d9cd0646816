# A step that needs the layout tool's own commands lives in the folder that the tool's make
# include names, and is left out where that folder has none. Returns 1 where a hook ran.
proc stage_hook {name stage} {
    if {![info exists ::env(STAGE_HOOKS)] || $::env(STAGE_HOOKS) eq ""} { return 0 }
    set hook $::env(STAGE_HOOKS)/$name.tcl
    if {![file exists $hook]} { return 0 }
    set ::hook_stage $stage
    uplevel #0 [list source $hook]
    return 1
}

# setup repair to a margin; a level that repairs failing paths alone needs the layout tool's hook
proc repair_setup {margin stage} {
    set ::setup_repair_margin $margin
    if {[info exists ::repair_failing_paths_only] && $stage in $::repair_failing_paths_only} {
        if {![stage_hook setup_repair $stage]} {
            error "repair_failing_paths_only is set, and no setup_repair hook is found"
        }
    } else {
        repair_timing -setup -setup_margin $margin
    }
}
