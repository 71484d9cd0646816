# fuse bank keep-out: no cells, and no routing below TopMetal2
create_blockage -region $keepout
cut_rows_in $keepout
foreach layer $keepout_layers {
    create_obstruction -region $keepout -layer $layer
}

# The channels between the partitions carry no nets, and the column east of them carries the
# configuration port's nets and their repeaters. Soft blockages keep the placer's logic out of both
# while buffers may still go in: cells in the column reach the band only through the gap at its
# foot, which overflowed when the column was open (R8).
set partition_boxes [lsort -real -index 0 [lmap inst [instances_of $block hopacq_corr] {rect_um $block [$inst getBBox]}]]
lassign [core_rect $block] core_x0 core_y0 core_x1 core_y1
set edges [list $core_x0]
foreach box $partition_boxes {
    lappend edges [expr {[lindex $box 0] - $partition_halo}] [expr {[lindex $box 2] + $partition_halo}]
}
lappend edges $core_x1
set channel_y0 [expr {[lindex $partition_boxes 0 1] - $partition_halo}]
foreach {x0 x1} $edges {
    if {$x1 - $x0 > 1.0} {
        create_blockage -region [list $x0 $channel_y0 $x1 $core_y1] -soft
    }
}

# The channels themselves hold no cells and no wires below TopMetal2. Without this the router took
# a configuration net from the north pins down a channel and repair put its repeaters there,
# 822 um from the nearest spare cluster (first layout of release 1.4).
foreach {x0 x1} [lrange $edges 2 end-2] {
    if {$x1 - $x0 > 1.0} {
        set channel [list $x0 $channel_y0 $x1 $core_y1]
        create_blockage -region $channel
        cut_rows_in $channel
        foreach layer $keepout_layers {
            create_obstruction -region $channel -layer $layer
        }
    }
}
