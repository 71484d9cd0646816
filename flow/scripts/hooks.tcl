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

# setup repair to a margin; a stage that the level's setup_repair_mode names is repaired by the
# layout tool's own hook in that mode. A stage that the level's repair_util_limit names stops
# adding area where the standard cells reach that utilization (percent of the rows open to them).
proc repair_setup {margin stage} {
    set ::setup_repair_margin $margin
    set limit {}
    if {[info exists ::repair_util_limit] && [dict exists $::repair_util_limit $stage]} {
        set limit [list -max_utilization \
            [repair_utilization_cap [ord::get_db_block] [dict get $::repair_util_limit $stage]]]
    }
    if {[info exists ::setup_repair_mode] && [dict exists $::setup_repair_mode $stage]} {
        if {[llength $limit]} {
            error "repair_util_limit names $stage, which setup_repair_mode gives to the hook"
        }
        set ::setup_repair_how [dict get $::setup_repair_mode $stage]
        if {![stage_hook setup_repair $stage]} {
            error "setup_repair_mode names $stage, and no setup_repair hook is found"
        }
    } else {
        repair_timing -setup -setup_margin $margin {*}$limit
    }
}
