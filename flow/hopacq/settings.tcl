# outline
# The south SRAM row sets the width: the keep-out and its halo, three two-port banks, the reorder
# pair, two spacings, the pin gap, the east halo and the core margin come to 3,358 um. The die
# height is the strip, the partition's own height and the core margin. The strip is the tallest
# that keeps the die within 7 mm2 (3,360 x 2,080 um), and leaves 1.09 mm2 of rows outside the
# channels, where 65% is 710,000 um2 of the top's own cells.
set die_width 3360.0
set strip_height 632.0
set core_margin {4.80 7.56}

# partitions
set partition_spacing 25.0
set partition_halo 2.5
set cluster_gap 80.0

# SRAMs
set macro_halo 10.0
set sram_spacing 5.0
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
set route_layers {Metal2 TopMetal1}
set place_density 0.60
set util_max 65.0
