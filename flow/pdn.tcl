# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps become the block's supply pins. Sparse M7 straps under the M8
# straps carry the stack from M6, since the grid builder can't join M6 to M8
# through a layer it has no shapes on.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.500 -pitch $m7_strap_pitch -offset 2.000
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing 1.000 -pitch $m8_strap_pitch -offset 2.000
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing 1.000 -pitch $m9_strap_pitch -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the kit's cut spacing on V6 and V8, so their cut
# pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MEMORIES
# The macros' supply pins run on M4 across their whole width, so M5 straps
# over each macro pick them up and join the M6 straps of the core grid.
set memories {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
# Its halo is narrower than the rows' keep-out, so that the rails just
# beyond the keep-out still meet core straps.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
    -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -spacing 0.072 -pitch 2.700 -offset 1.000
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
