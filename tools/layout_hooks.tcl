set_effort normal

# TREE
# The tree builder spends skew on timing unless a limit bounds it.
if {[info exists cts_max_skew]} {
    set cts_options [list -max_skew $cts_max_skew -max_slew $cts_max_slew]
}

# DETAILED ROUTE
if {[info exists route_time_limit]} {
    set detailed_route_options [list -droute_time_limit $route_time_limit]
}

# ECO
# The router's repair rebuilds clock tree branches for small misses unless
# told to move no cells, which a routed layout cannot afford.
set eco_repair_options {-skip_cell_moves}

