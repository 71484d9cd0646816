# outline
# Synthesis gives 328,200 um2 of cells, 366,400 once its 2,640 flip-flops are scan flops. The tree
# and repair are taken to add 18%, about 432,000 um2 at the final database, which at 62% needs
# 697,000 um2 of rows. Every um of width beyond the two bank columns adds 1,425 um2 of rows to the
# band, so the width comes to 817 um and is held to the 815 um that the top allows (62.2%).
set die_width 815.0
set core_margin {4.80 7.56}

# macros
set macro_halo 10.0
set bank_spacing 5.0

# pins
set pin_cluster {200 280}
set pin_layers {Metal2 Metal4}

# routing and placement
set route_layers {Metal2 Metal5}
set place_density 0.65
set util_target 62.0
# points of utilization that the clock tree and later repair add after placement
set util_growth 6.0
