set design galium_gmp
set block_views {client_pair}

# Floorplan
set core_utilization 0.58
set partition_master client_pair
set partition_names {u_pair0 u_pair1 u_pair2 u_pair3}
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Power grid
set grid_width 2.2
set grid_pitch 50.4
set grid_layers {Metal1 TopMetal1 TopMetal2}

# The strip is fed only at its west and east edges, 3.1 mm from its middle.
# TopMetal2 stripes of 5 um dropped 1.4% there, against the top's 1% share
# of the IR-drop limit. At 14 um they drop about 0.5%, and TopMetal2 covers
# 56% of the area (density limits 25% to 70%).
set supply_width 14.0

# Scan
set scan_chains {core_clk 9 apb_clk 1}
set scan_chain_length 1000

# Placement
set place_density 0.65

# Global routing
# 600 to 750 nets cross the band at each cut between partitions, and only
# Metal3 and Metal5 run along it, so both keep fewer tracks in reserve than
# in the partition. With a quarter of Metal3 held back, the band at 58%
# overflowed by 4,600 on Metal3 over the middle of the strip. The band of
# the repaired RTL is 71% full after placement, and with 15% of Metal3 and
# 5% of Metal5 held back it overflowed by 142 around the middle (run r22).
# With 10% and none it routed without overflow (run r23), but the router
# met the band's capacity over pair 2 by sending a few nets down a channel
# and along the south margin: a core_clk delay buffer's net of 858 um took
# 4.2 mm, which put its leaf 2.2 ns late and core_clk hold at -1.8 ns. With
# 5% of Metal3 held back no net of the same tree database ran over twice
# its bounding box. Metal5 has no pins and no grid at this level.
set route_adjustments {Metal2 0.65 Metal3 0.05 Metal4 0.15 Metal5 0.0}

# The band is up to 96% full over stretches of 250 um after the tree, so
# global routing's diodes and repairs are legalized with every other cell
# held where it is (see flow/global_route.tcl).
set legalize_new_cells_only 1
