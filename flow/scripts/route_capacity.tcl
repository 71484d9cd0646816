set_routing_layers -signal [join $route_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# capacity over groups of macros, each group taken as its bounding box
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {pattern layer adjustment} $route_region_adjustments {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
    if {![llength $xs]} {
        error "no macro matches $pattern for a routing adjustment"
    }
    set region [lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {expr {double($value) / $dbu}}]
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
}
