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

# POWER GRID
# Supply taps along the long axis, as fractions of the die width, and the
# offset of each VSS tap from its VDD and VDD_TAG taps, in um
TOP_TAP_FRACTIONS := 0.1 0.3 0.5 0.7 0.9
TOP_VSS_TAP_OFFSET := 20

# PLACEMENT
TOP_PLACE_DENSITY := 0.55

# SCAN
# Chains of the top's own registers, on scan_in and scan_out bits 19:16
TOP_SCAN_FIRST_BIT := 16
TOP_SCAN_CHAINS := 4
TOP_SYNC_FIRST_STAGES := *sync.stage1*
