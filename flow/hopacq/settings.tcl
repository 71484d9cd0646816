# outline
# The south SRAM row sets the width: the keep-out and its halo, three two-port banks, the reorder
# pair, two spacings, the pin gap, the east halo and the core margin come to 3,358 um. The die
# height is the strip, the partition's own height and the core margin. The strip is the tallest
# that keeps the die within 7 mm2 (3,360 x 2,080 um), and leaves 1.09 mm2 of rows outside the
# channels and the column.
set die_width 3360.0
set strip_height 632.0
set core_margin {4.80 7.56}

# partitions
set partition_spacing 24.84
set partition_halo 2.5
set cluster_gap 80.0

# SRAMs
set macro_halo 10.0
set sram_spacing 5.0
# No net turns along the strip between the north SRAM row and the partitions: the configuration
# nets come down the column east of the partitions, and each pin cluster has its own gap.
set north_strip 10.0
set south_pin_gap 30.0
set reorder_height 158.0
set reorder_channel_halo 2.0

# keep-out for the fuse bank, and the front-end channel above it
set keepout {0 0 400 400}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set fe_channel 30.0

# pins
set pin_layers {Metal2 Metal4}

# routing and placement
# macro pins that one tie cell holds, at most the constraints' fanout limit
set macro_tie_fanout 8
set route_layers {Metal2 TopMetal1}
set place_density 0.60

# scan
set scan_chains 8
set scan_sync_first {^u_rst\w*\.stage\\?\[0\\?\]}
set scan_lockup_cell sg13g2_dllrq_1
set scan_column_width 40.0
set scan_hop_length 60.0
set port_buffer sg13g2_buf_2

# clock tree
set cts_cluster_size 8
set cts_max_skew 0.15
# Leaves drive eight pins, which the 8x buffer meets within the clock slew limit, so the 16x buffer
# is left to the root, to spend less power in the tree's own buffers.
set cts_root_only {sg13g2_buf_16}
# SRAM clock pins aim this far past the least lead of flow/LEVEL/macro_clocks.txt, so that the
# schedule holds through the routed wires
set macro_clock_aim 0.1
set macro_clock_rounds 6
# a pin that leaves its own branch of the tree arrives at least this much earlier (ns)
set macro_clock_step 0.05

# repair
set setup_margin_cts 0.1
set setup_margin_groute 0.05
set hold_margin 0.1
set cap_margin 20
set slew_margin 10

# routing
# TopMetal1's capacity is no longer cut over the south SRAM row: that cut stood in for the kit's
# track pitch, which let global routing count two tracks for each TopMetal1 wire.
set route_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}
set route_region_adjustments {}
set antenna_diode sg13g2_antennanp
set antenna_blocks {hopacq_corr RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set antenna_margin 10
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# eco
# The routed stages time each corner with sign-off's capacitance scaling (flow/scripts/corners.tcl),
# so these margins hold only what else differs from sign-off's extraction.
set setup_margin_eco 0.03
set hold_margin_eco 0.03
set eco_rounds 2

# spares
set spare_cells {
    sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_inv_4 1
    sg13g2_mux2_2 1 sg13g2_xnor2_1 1 sg13g2_a22oi_1 1 sg13g2_buf_4 1
}
set spare_pitch 200.0
set spare_keep_radius 100.0
set spare_reach 140.0
set spare_area_foot 200.0
set spare_tie_fanout 8
set spare_share {1.0 2.0}
# The register channel between the reorder RAMs is 94% full after global placement. Five clusters
# there filled it and took the top's setup slack from +0.49 to -0.45 ns after the ECO, so its cells
# are served from the band above the second RAM (about 105 um).
set spare_keepouts {{u_chz_reorder.u_buf0.u_mem u_chz_reorder.u_buf1.u_mem}}
