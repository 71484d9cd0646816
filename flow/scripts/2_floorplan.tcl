set started [clock seconds]
source flow/scripts/setup.tcl

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $level
source flow/scripts/timing.tcl
set block [ord::get_db_block]

# outline
source flow/$level/floorplan.tcl

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
# TopMetal1 is 1.64 um wide at 1.64 um spacing, so on the kit's 2.28 um tracks a wire blocks its
# neighbour and global routing counts two tracks for each one
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2

# rows, cut out of a region (um) to whole sites and rows
proc cut_rows_in {region} {
    global block
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $region {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set step [$row getSpacing]
        set west_sites [expr {max(0, ($x0 - [$box xMin]) / $step)}]
        set east_start [expr {[$box xMin] + max(0, ($x1 - [$box xMin] + $step - 1) / $step) * $step}]
        set east_sites [expr {max(0, ([$box xMax] - $east_start) / $step)}]
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $step
        }
    }
}

# a halo is a hard blockage with no rows under it
proc add_halo {inst {sides {}}} {
    global block macro_halo
    if {$sides eq ""} {
        set sides [lrepeat 4 $macro_halo]
    }
    lassign $sides west south east north
    lassign [rect_um $block [$inst getBBox]] x0 y0 x1 y1
    lassign [rect_um $block [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    set region [list [expr {max($x0 - $west, $die_x0)}] [expr {max($y0 - $south, $die_y0)}] \
        [expr {min($x1 + $east, $die_x1)}] [expr {min($y1 + $north, $die_y1)}]]
    create_blockage -region $region
    cut_rows_in $region
}

# macros, keep-outs and pins
source flow/$level/macros.tcl
if {[file exists flow/$level/blockages.tcl]} {
    source flow/$level/blockages.tcl
}
source flow/$level/pins.tcl

# scan flops
# Every plain flip-flop becomes the muxed-D scan flop here, before the grid exists, because
# scan_replace crashes on this kit once the grid is built. SCD loops back to the flop's own Q
# until the chains are stitched after global placement.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbpq?_[0-9]+$} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block ${name}_q]
    }
    foreach pin {CLK D RESET_B Q} {
        if {[dict exists $nets $pin]} {
            [$flop findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$flop findITerm SCE] connect $scan_enable
    [$flop findITerm SCD] connect [dict get $nets Q]
    if {[dict exists $nets Q_N]} {
        set inverter [odb::dbInst_create $block $inverter_master ${name}_qn]
        [$inverter findITerm A] connect [dict get $nets Q]
        [$inverter findITerm Y] connect [dict get $nets Q_N]
    }
    incr swapped
}
puts "scan flops: $swapped plain flip-flops replaced by [$scan_master getName]"

# tie cells
insert_tiecells [join $tech_tie_low /] -prefix tie_lo_
insert_tiecells [join $tech_tie_high /] -prefix tie_hi_

set_routing_layers -signal [join $route_layers -]

save_stage 2_floorplan
stage_report 2_floorplan $started
