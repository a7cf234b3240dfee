# SYNTHESIS
BANK_KEEP_MODULES := l2t_lane

# FLOORPLAN
BANK_WIDTH := 1400
BANK_HEIGHT := 960
BANK_SRAM_HALO := 10
BANK_SIGNAL_LAYERS := Metal2-Metal4
BANK_PIN_LAYERS := Metal3 Metal4
BANK_UTILIZATION_TARGET := 53
BANK_UTILIZATION_TOLERANCE := 2

# POWER GRID
BANK_GRID_LAYERS := Metal1 Metal5 TopMetal1
BANK_SUPPLY_PIN_LAYER := TopMetal1

# PLACEMENT
BANK_PLACE_DENSITY := 0.60

# LANE SPACING
# Each lane's sequential cells keep to columns of their own lane, and the gap
# between two columns is wider than the least spacing that the check asks.
BANK_LANE_MIN_SPACING := 10
BANK_LANE_COLUMN_WIDTH := 45
BANK_LANE_COLUMN_GAP := 15
BANK_WRITE_DATA_REACH := 150

# SPARE CELLS
# Clusters on a grid of columns and rows over the core, and the mix of one
# cluster as master and count
BANK_SPARE_GRID := 3 3
BANK_SPARE_MIX := sg13g2_sdfbbp_1 2 sg13g2_nand2_1 4 sg13g2_nor2_1 2 sg13g2_o21ai_1 2 sg13g2_a21oi_1 1 \
                  sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1

# PORT BUFFERS
BANK_PORT_INPUT_BUFFER := sg13g2_buf_4

# RESET TREES
# Each lane's reset reaches its registers through a tree of this fanout,
# the library's limit, with the first size at the registers and the second
# above them.
BANK_RESET_TREE_FANOUT := 8
BANK_RESET_TREE_LEAF_BUFFER := sg13g2_buf_4
BANK_RESET_TREE_BUFFER := sg13g2_buf_8

# SCAN
BANK_SCAN_CHAINS := 4
BANK_SCAN_LENGTH_SPREAD := 1
BANK_SYNC_FIRST_STAGES := *sync.stage1*

# CLOCK TREE
BANK_CTS_CLUSTER_SIZE := 8
BANK_CTS_CLUSTER_DIAMETER := 60
BANK_CTS_MAX_SKEW := 0.15

# SRAM READ CLOCKS
# The read port's clock arrives this much ahead of the capture registers, in
# ns, through a buffer of the given size and delay at the slow corner.
BANK_SRAM_READ_CLOCK_PIN := A_CLK
BANK_SRAM_CLOCK_ADVANCE := 0.35
BANK_SRAM_CLOCK_BUFFER := sg13g2_buf_8
BANK_SRAM_CLOCK_BUFFER_DELAY := 0.2

# REPAIR
BANK_SETUP_MARGIN := 0.05
BANK_HOLD_MARGIN := 0.1

# ROUTING
BANK_ROUTE_ADJUSTMENTS := Metal2 0.3 Metal3 0.15 Metal4 0.15
BANK_ROUTE_ITERATIONS := 100
BANK_DIODE_CELL := sg13g2_antennanp
BANK_ANTENNA_MARGIN := 30

# DECAP CELLS AND FILL
# Decap cells before routing, in every gap that they fit, plain fill in the
# narrower gaps then and in the sites that the post-route repair leaves.
BANK_DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
BANK_GAP_FILL_CELLS := sg13g2_fill_2 sg13g2_fill_1
BANK_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO ON THE ROUTED BANK
# Hold is repaired once more on the routed bank's own extraction, where the
# global route's estimate left an SRAM data input 5 ps short at the fast
# corner once the spare cells were in.
BANK_ECO := hold
