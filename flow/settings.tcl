# ----------------------------------------------------------------------
# settings.tcl    Layout settings for every stage of nsb
# ----------------------------------------------------------------------

# ======================================================================
# Kit
# ======================================================================

set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set SRAM_DIR     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set CELL_DIR     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

set TECH_LEF     $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF       $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set BASIS_MASTER  RM_IHPSG13_1P_512x64_c2_bm_bist
set WEIGHT_MASTER RM_IHPSG13_1P_256x32_c2_bm_bist
set ADDITIONAL_LEFS [list \
  $SRAM_DIR/lef/$BASIS_MASTER.lef \
  $SRAM_DIR/lef/$WEIGHT_MASTER.lef]
set LIB_FILES [list \
  $CELL_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $SRAM_DIR/lib/${BASIS_MASTER}_slow_1p08V_125C.lib \
  $SRAM_DIR/lib/${WEIGHT_MASTER}_slow_1p08V_125C.lib]
set FAST_LIB_FILES [list \
  $CELL_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $SRAM_DIR/lib/${BASIS_MASTER}_fast_1p32V_m55C.lib \
  $SRAM_DIR/lib/${WEIGHT_MASTER}_fast_1p32V_m55C.lib]

set PLACE_SITE CoreSite
set ROW_HEIGHT 3.78
set SITE_WIDTH 0.48

set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set THREADS 8

# ======================================================================
# Floorplan
# ======================================================================

# Outline, fixed with the RTL at freeze at 62% of the cells and macros
# then synthesized
set DIE_WIDTH        3009.6
set DIE_HEIGHT       1882.44
set CORE_UTILIZATION 0.62
set ASPECT_RATIO     1.6
set MAX_DIE_AREA     7.0e6
set CORE_MARGIN_X    7.68
set CORE_MARGIN_Y    7.56

# Width of the architecture's reference outline, to which the weight
# array's position is scaled
set REFERENCE_WIDTH  3050.0

# Weight array
set ARRAY_WEST       1540.0
set CHANNEL_MIN      70.0

# Keep-out along the pin edge of every macro, none on the other edges
set MACRO_PIN_HALO   3.78

# Space between neighbouring macros, whose edge cells break the metal,
# well and buried-layer spacing rules when they abut. NBL.c asks for
# 3.2 um of PWell between buried layers: ten sites across, one row up.
set MACRO_GAP_X      4.8
set MACRO_GAP_Y      3.78

# Gap between the A and B columns of the weight array. Three macro gaps,
# because the seam is the only path for vertical wires across the array.
# One gap left it short of tracks at global route, and two still left
# three of its edges short on the layout of release 1.7.
set ARRAY_SEAM       14.4

# Regions
set STRIP_WIDTH       600.0
set INPUT_EDGE_WIDTH  300.0
set INPUT_EDGE_HEIGHT 600.0

# Pins
set PIN_LAYER_WEST  Metal3
set PIN_LAYER_EAST  Metal3
set PIN_LAYER_NORTH Metal4
set EDGE_PIN_PITCH  4.2
set NORTH_PIN_PITCH 9.6

# Routing
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set SIGNAL_LAYERS     {Metal1 Metal2 Metal3 Metal4 Metal5}
set SUPPLY_LAYERS     {Metal5 TopMetal1}

# Capacity held back from the global router on each layer
set LAYER_ADJUSTMENTS {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# ======================================================================
# Scan
# ======================================================================

set SCAN_CLOCK_PORT    clk
set SCAN_ENABLE_PORT   scan_en
set SCAN_CHAINS        16
set LOCKUP_MASTER      sg13g2_dllrq_1

# Plain flop to scan flop
set SCAN_SWAP {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_1
}

# ======================================================================
# Power grid
# ======================================================================

set SUPPLY_VOLTAGE 1.2

# Heavier of the two loads, streaming with every lane refreshing or BIST
# on all macros: about 120 mW of macros in BIST and 130 mW of logic at
# the default activity
set PDN_LOAD_W 0.25

# Follow-pins
set RAIL_WIDTH 0.44

# TopMetal1 stripes, and the trunk pairs at each tap column. Stripes stay
# under 35 um wide, beyond which the kit wants slits, and a trunk bundle
# under 70% TopMetal1 density.
set TM1_WIDTH     10.0
set TM1_PITCH     75.6
set TRUNK_WIDTH   30.0
set TRUNK_GAP     16.0
set TRUNK_STRIPES 5

# Via columns in each stack from a rail to TopMetal1
set STACK_COLUMNS 4

# Metal5 stripes
set M5_WIDTH   6.0
set M5_PITCH   37.8

# Tap pins, at these fractions of the die width on north and south
set TAP_COLUMNS {0.1667 0.5 0.8333}
set TAP_PIN_LENGTH 10.0

# ======================================================================
# Placement
# ======================================================================

set PLACE_DENSITY 0.62

# Cell density, in percent, in the bays between B1 and B2 and between B4
# and B5, during global placement
set BAY_DENSITY   20

# Limits of the floorplan check: cells and macros over the die, and cells
# over the free area of the core and of each region
set MAX_CORE_UTILIZATION   0.70
set MAX_REGION_UTILIZATION 0.80

# ======================================================================
# Clock tree
# ======================================================================

# Leaf clusters within the kit's fanout limit. At 60 um a leaf drove 5
# registers on average, and 100 um fills most leaves to 8. The tree
# builder then sized the leaves up to buf_4 and buf_8, which raised the
# clock power by 9%, so the leaves are buf_2, with about 160 ps of slew at
# slow. No buffer distance is set, because 160 to 400 um made the
# register tree 17 to 43 levels deep.
set CTS_CLUSTER_SIZE     8
set CTS_CLUSTER_DIAMETER 100

# Skew limit of the register tree. At 0.3 ns the tree builder kept 0.29 ns
# back for later additions at one placement, balanced the rest to 0.15 ns
# and built three levels more, which delayed every register by 0.3 ns.
set CTS_MAX_SKEW         0.35
set CTS_BUFFERS          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set CTS_ROOT_BUFFER      sg13g2_buf_16
set CTS_LEAF_BUFFER      sg13g2_buf_2

# Macro clock pins ahead of the registers at the slow corner, from the
# SRAM data and mask hold at fast with the routed tree's derates. Hold
# binds at fast, where the extracted offsets are only 0.39 to 0.41 of
# those at slow, and the registers that drive the basis macros reach the
# clock early, so those macros take a larger offset.
set BASIS_CLOCK_OFFSET    1.50
set WEIGHT_CLOCK_OFFSET   1.35
set MACRO_CLOCK_TOLERANCE 0.1
set BASIS_HOLD_OFFSET     0.54
set WEIGHT_HOLD_OFFSET    0.49
# Delay of one sg13g2_buf_8 ahead of a branch root, 0.093 to 0.096 ns at
# slow in the tree stage, and the kit's 0.45 of that at fast
set MACRO_CLOCK_STEP      0.095
set MACRO_CLOCK_STEP_FAST 0.043
set MACRO_CLOCK_BUFFER    sg13g2_buf_8
set MACRO_CLOCK_PINS      {A_CLK A_BIST_CLK}

# Repair after the tree
set HOLD_MARGIN  0.1
set SETUP_MARGIN 0.0
set PORT_BUFFER  sg13g2_buf_4

# Sign-off's slow corner takes 1.12 times the extraction rules' nominal
# capacitance. The repairs before extraction see only estimated wires, so
# they keep each load 15% under its limit; the ECO stage keeps the same
# margin on its own extraction of each corner.
set CAP_MARGIN   15

# Capacitance of the extracted wires at each corner, as sign-off takes it
set CORNER_CAP_SCALE {slow 1.12 fast 0.88}

# The ECO stage repairs setup to this margin on its own extraction, which
# read 0.1 ns below sign-off on the lane to controller paths (R27)
set ECO_SETUP_MARGIN 0.45

# ======================================================================
# Routing
# ======================================================================

set ANTENNA_CELL   sg13g2_antennanp
set ANTENNA_MARGIN 10

# Fill only, because the decap cells break rule M1.b
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
