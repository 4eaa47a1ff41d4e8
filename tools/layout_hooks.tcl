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


# TIMING MODEL
# The model writer may time a gate's inputs one by one, as the layout's own
# timing does for inputs that carry different signals.
set gate_inputs_apart {set_joint_inputs 0}
set gate_inputs_together {set_joint_inputs 1}
