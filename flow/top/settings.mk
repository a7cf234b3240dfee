# FLOORPLAN
# Outline, bank row and strips, in um
TOP_DIE_WIDTH := 6000
TOP_DIE_HEIGHT := 1200
TOP_CORE_MARGIN := 20
TOP_BANK_X := 300
TOP_BANK_Y := 80
TOP_BANK_CHANNEL := 20
TOP_SIGNAL_LAYERS := Metal2-Metal5
TOP_PIN_LAYERS := Metal3 Metal2

# Rows of the north strip's bands: core port buffers at the top, the
# registers at the bank pins at the bottom, the crossbar logic between them
TOP_CORE_PORT_ROWS := 10
TOP_BANK_BAND_ROWS := 12

# PINS
# Port groups, each in its order along the edge. A core group is centred
# over its bank and a command group under it, with the names below after the
# prefix core<c>_ or darray<b>_. The west groups run from the north down,
# each centred in its window (south and north end in um). A bus stands in
# ascending bit order.
TOP_CORE_PINS := req_valid req_ready req_data rsp_valid rsp_data
TOP_COMMAND_PINS := cmd_valid cmd_data
TOP_SNOOP_PINS := snoop_req_valid snoop_req_ready snoop_req_data snoop_rsp_valid snoop_rsp_data
TOP_CONTROL_PINS := tag_pwr_good tag_pwr_off_req tag_pwr_off_ack rst_n scan_clk test_mode scan_en
TOP_SCAN_PINS := scan_in scan_out
TOP_SNOOP_PIN_WINDOW := 700 1160
TOP_CONTROL_PIN_WINDOW := 560 680
TOP_SCAN_PIN_WINDOW := 100 540

# Widest span of a core group and of a command group, in um
TOP_CORE_PIN_SPAN := 400
TOP_COMMAND_PIN_SPAN := 200

# Pitches in um, whole tracks of the pin layer (0.48 um across, 0.42 um up)
TOP_CORE_PIN_PITCH := 5.76
TOP_COMMAND_PIN_PITCH := 11.52
TOP_WEST_PIN_PITCH := 5.88

# Pin shape across and along the edge's normal, in um
TOP_PIN_SIZE := 0.2 0.72

# POWER GRID
# Supply taps along the long axis, as fractions of the die width, the offset
# of each VSS tap from its VDD and VDD_TAG taps, and the side of each tap's
# supply pin in the abstract, in um
TOP_TAP_FRACTIONS := 0.1 0.3 0.5 0.7 0.9
TOP_VSS_TAP_OFFSET := 20
TOP_TAP_SIZE := 10
# TopMetal1 straps of the strips and the west end: pitch and offset in um.
# Each strap's via stacks down to the rails take Metal3 and Metal5 tracks
# from every wire that crosses it, and the crossbar's buses cross all of them
# in the north strip, so the straps stand twice the rows' 75.6 um apart.
TOP_STRAP_PITCH := 151.2
TOP_STRAP_OFFSET := 10.0

# PLACEMENT
TOP_PLACE_DENSITY := 0.55
TOP_PORT_BUFFER := sg13g2_buf_4

# RESET TREE
# The block reset spans the die, so its upper levels use strong buffers. A
# leaf drives 6 pins of the library's 8, so that the spare flops of a
# metal-only ECO can join the leaf beside them (16 copies in the clamp
# enables' vote).
TOP_RESET_TREE_FANOUT := 6
TOP_RESET_TREE_LEAF_BUFFER := sg13g2_buf_4
TOP_RESET_TREE_BUFFER := sg13g2_buf_16
# Buffer and longest segment, in um, of the line that sets the loss flags
TOP_SET_LINE_BUFFER := sg13g2_buf_16
TOP_SET_LINE_SEGMENT := 600

# SPARE CELLS
# Offsets along x of the three clusters beside each guard from the guard's
# centre, in um, and the mix of one cluster as master and count
TOP_GUARD_SPARE_OFFSETS := -45 45 90
TOP_SPARE_MIX := sg13g2_sdfbbp_1 2 sg13g2_nand2_1 4 sg13g2_nor2_1 2 sg13g2_o21ai_1 2 sg13g2_a21oi_1 1 \
                 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 1

# SCAN
# Chains of the top's own registers, on scan_in and scan_out bits 19:16
TOP_SCAN_FIRST_BIT := 16
TOP_SCAN_CHAINS := 4
TOP_SYNC_FIRST_STAGES := *sync.stage1*

# CLOCK TREE
# Strong buffers carry the trunks along the 6 mm strip; the library's fanout
# limit of 8 sets the leaf clusters.
TOP_CLOCK_ROOT_BUFFER := sg13g2_buf_16
TOP_CLOCK_BUFFERS := sg13g2_buf_8 sg13g2_buf_16
TOP_CLOCK_BUFFER_DISTANCE := 1500
TOP_BANK_CLOCK_BUFFER := sg13g2_buf_16
TOP_CLOCK_CLUSTER_SIZE := 8
TOP_CLOCK_CLUSTER_DIAMETER := 100

# TIMING REPAIR
# Margins in ns, kept for the wires and the extraction still to come
TOP_SETUP_MARGIN := 0.1
TOP_HOLD_MARGIN := 0.08

# GLOBAL ROUTE
# Share of each layer's tracks held back from global routing, for pin access.
# Metal3 and Metal5 carry the crossbar along the north strip and reach few
# pins, and the grid's via stacks already take their own tracks, so they keep
# little back; the detailed router closed each trial with no violation. At
# 7.5 ns the repair's buffers left one Metal5 edge over capacity above bank 1
# with 0.1 held back there, and one above bank 0 with 0.05 once the bank's
# idle clock buffers were gone, each with free tracks left, so Metal5 keeps
# none back.
TOP_ROUTE_ADJUSTMENTS := Metal2 0.65 Metal3 0.05 Metal4 0.15 Metal5 0.0
# Rounds of rip-up against overflow; given, the router does not stop early
TOP_ROUTE_ITERATIONS := 100
# Hold margin of the repair on global routes, in ns
TOP_ROUTE_HOLD_MARGIN := 0.1
TOP_ANTENNA_CELL := sg13g2_antennanp

# DETAILED ROUTE
# Decap cells before routing, in every gap of the strips and the west end
# that they fit, plain fill in the narrower gaps then and in the sites that
# the repair on extracted routes leaves.
TOP_DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
TOP_GAP_FILL_CELLS := sg13g2_fill_2 sg13g2_fill_1
TOP_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# REPAIR ON EXTRACTED ROUTES
# Margins in ns, for the sign-off's own extraction and its corners. Sign-off
# read the crossbar's cross-die paths of the 133 MHz grade 0.1 ns worse than
# this stage's extraction did, and flat timing, with the banks' own wires on
# the top's clock nets, up to 0.1 ns worse than sign-off again.
TOP_ECO_SETUP_MARGIN := 0.3
TOP_ECO_HOLD_MARGIN := 0.05
# Room on the paths into the guards' iso_q and iso_ctl_q for the ECO's copies
TOP_ECO_COPY_ROOM := 0.3
# Buffers that each bank's clock may gain there to meet the top's mean
TOP_BANK_CLOCK_DELAY_CELL := sg13g2_buf_8
TOP_BANK_CLOCK_DELAY_MOST := 12
