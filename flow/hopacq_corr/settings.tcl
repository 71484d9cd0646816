# outline
# The partition is sized from the routed cell area of R7 (408,000 um2), which at 62% needs
# 658,000 um2 of rows outside the macros and their halos. Every um of width adds 1,425 um2 of rows
# to the band, and 795 um at the fixed height of 1,440 um gives 61.3% and an outline of
# 1,144,900 um2, within the specification's 1,145,000 um2.
set die_width 795.0
set core_margin {4.80 7.56}

# macros
set macro_halo 10.0
set bank_spacing 5.0

# pins
set pin_cluster {200 280}
set pin_layers {Metal2 Metal4}

# routing and placement
# macro pins that one tie cell holds, at most the constraints' fanout limit
set macro_tie_fanout 8
set route_layers {Metal2 Metal5}
# Global placement packs the cells to this density. At 0.65 each lane spread over a strip some
# 150 um wide and 850 um tall, its rotation registers 550 um from its product registers, and the
# products lost up to 0.8 ns to wire at 5.787 ns; at 0.75 the lanes stand within 700 um and global
# routing starts with a quarter less overflow (run R16, trial T11).
set place_density 0.75
set util_target 62.0
# points of utilization that the clock tree and later repair add after placement
set util_growth 6.0

# scan
set scan_chains 8
set scan_sync_first {^u_rst\w*\.stage\\?\[0\\?\]}
set scan_lockup_cell sg13g2_dllrq_1
set scan_column_width 40.0
set scan_hop_length 60.0
set port_buffer sg13g2_buf_2

# clock tree
# The kit's fanout limit of 8 binds the leaves. The tree buffers the long wire from the port on its
# own: a bound of 160 um between buffers took it from 8 to 18 levels and 2.5 ns of latency.
set cts_cluster_size 8
# Skew bound of the tree. At 0.15 ns the leaves of one lane's gated subtree stood up to 0.1 ns
# apart, which the lane products paid in full; at 0.08 ns about 0.04 ns (run R16, trial T11).
set cts_max_skew 0.08
# The 16x buffer stays out of the tree. As the root buffer it also built the trunk's upper levels
# (92 cells in R15), and the root stood in the south-west corner, 220 um from its clock pin and
# 153.8 um from the nearest spare cluster; with the 8x buffer as the root, every cell of the tree
# stood within the clusters' reach in the trials.
set cts_root_only {sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_8
# SRAM clock pins aim this far past the least lead of flow/LEVEL/macro_clocks.txt, so that the
# schedule holds through the routed wires
set macro_clock_aim 0.1
set macro_clock_rounds 6
# a pin that leaves its own branch of the tree arrives at least this much earlier (ns)
set macro_clock_step 0.05

# repair
# Margins are in ns for slack and in percent for the limits. The limits are kept with room for the
# maximum wire RC of sign-off's slow corner, which is about 11% over nominal.
set setup_margin_cts 0.1
set setup_margin_groute 0.05
# Setup repair after global route sizes only the cells of failing paths: sized all together, the
# cells of paths that met grew with them (11,547 cells resized and 3.0% of utilization added for
# 71 failing ends). The clock tree stage still sizes all together, since its failing ends include
# the scan enable's tree, which only that repair builds. The eco stage takes every end to its
# margin with area priced low: repair stopped at +0.039 ns on an SRAM read, judging further steps
# not worth their area, and lane products under the margin read -0.028 ns at sign-off
set setup_repair_mode {7_groute failing_paths 8_eco to_margin}
# The clock tree stage's repair stops adding area where the standard cells fill this share of the
# rows (percent), a point under the floorplan's bound of 64: repaired to its margin without a
# limit it sized some 4,500 cells up and added 4 points, most of them on paths that met. The ends
# that it leaves failing are sized alone after global route.
set repair_util_limit {6_cts 63.0}
set hold_margin 0.1
set cap_margin 20
set slew_margin 10

# routing
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set route_region_adjustments {}
set antenna_diode sg13g2_antennanp
set antenna_blocks {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set antenna_margin 10
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# eco
# The routed stages time each corner with sign-off's capacitance scaling (flow/scripts/corners.tcl),
# so these margins hold only what else differs from sign-off's extraction.
set setup_margin_eco 0.03
set hold_margin_eco 0.03
set eco_rounds 2
# Setup ends that the rounds leave under the margin take useful skew: at most this many buffers of
# this cell ahead of their register's clock pin (0: none). The rounds stop short on lane 0's
# products, whose paths from the sample taps have about 0.19 ns of clock skew against them, while
# the paths that the product registers start have nanoseconds to spare.
set skew_depth 2
set skew_buffer sg13g2_buf_1

# spares
set spare_cells {
    sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_inv_4 1
    sg13g2_mux2_1 1 sg13g2_xnor2_1 1 sg13g2_a22oi_1 1 sg13g2_buf_4 1
}
set spare_pitch 200.0
set spare_keep_radius 100.0
set spare_reach 140.0
set spare_area_foot 0.0
set spare_tie_fanout 8
set spare_share {1.0 2.0}
set spare_keepouts {}
