# setup repair in the mode that the level's settings give the stage
switch $::setup_repair_how {
    failing_paths {
        # sizes and buffers the cells of failing paths alone
        repair_timing -setup -few_cells -setup_margin $::setup_repair_margin
    }
    to_margin {
        # every end to the margin: area is priced low, so that steps which gain a little slack for
        # some area are taken, and ends under the margin are closed past a worst end that stays
        set_opt_config -area_per_period 10 -close_reachable 1
        repair_timing -setup -setup_margin $::setup_repair_margin
        set_opt_config -area_per_period 1.2 -close_reachable 0
    }
    default {
        error "unknown setup repair mode $::setup_repair_how"
    }
}
