# every port in one cluster on the south edge, above the gap in the top's SRAM row
lassign $pin_cluster start end
set_io_pin_constraint -pin_names [lmap port [get_ports *] {get_full_name $port}] -region bottom:$start-$end
place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 1 -min_distance_in_tracks
