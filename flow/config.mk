export DESIGN = sirtaki_duc
export FLOW_DIR = build/flow
export KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# views, from the platform where it has them, as sign-off reads them
export PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEFS = $(PLATFORM)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
                    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export SLOW_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                   $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export TYP_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export CELL_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export MACRO_GDS = $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
                   $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
export RC_SETTINGS = $(PLATFORM)/setRC.tcl
export RCX_RULES = $(PLATFORM)/rcx_patterns.rules
# sign-off times the slow corner with every capacitance of the nominal extraction, coupling included, 1.12 times as
# large and the fast corner with 0.88 times, and keeps resistance nominal, so each corner is extracted with rules
# scaled alike
export RC_SCALE_SLOW = 1.12
export RC_SCALE_FAST = 0.88
export RCX_RULES_SLOW = $(FLOW_DIR)/rc/rcx_slow.rules
export RCX_RULES_FAST = $(FLOW_DIR)/rc/rcx_fast.rules
export FUNC_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc
export CAPTURE_SDC = constraints/capture.sdc

# floorplan
# the routed cells took 6.9% more area than the synthesized ones with their scan twins on the first gated layout
# (5.5% before the fine clock gates, run R5)
export UTILIZATION = 0.52
export REPAIR_ALLOWANCE = 0.069
export OUTLINE_ASPECT = 0.5794
export NOTCH_WIDTH_SHARE = 0.3333
export NOTCH_HEIGHT_SHARE = 0.5
# release 1.3 outline, derived at 52% from the first gated synthesis
export OUTLINE_SIZE = 3044.16 1761.48
export MIDDLE_BAND_MIN = 300
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export SITE_WIDTH = 0.48
export ROW_HEIGHT = 3.78
export MACRO_GAP = 10
export MACRO_HALO = 10
export NOTCH_CLEARANCE = 1.0

# tracks of Metal1 to Metal5 on the cells' grid
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42

# pins
export PIN_LAYER_ACROSS_X = Metal3
export PIN_LAYER_ACROSS_Y = Metal4
export PIN_PITCH = 2.52

# routing
export SIGNAL_LAYERS = Metal1-Metal5

# power grid
export RAIL_WIDTH = 0.44
export STRAP_LAYER = Metal5
export STRAP_WIDTH = 2.2
export STRAP_PITCH = 37.8
export STRAP_OFFSET = 10
export SUPPLY_LAYER = TopMetal1
# the chip's TopMetal2 straps, each net every 100 um, feed the block where they cross its own straps
export SOURCE_PITCH = 100
export SUPPLY_WIDTH = 2.2
export SUPPLY_PITCH = 75.6

# scan
export SCAN_PAIRS = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                    sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2

# scan chains by clock port, stitched along bands of this height in um; the constraints time the scan ports of
# each chain on the same clock
export SCAN_CHAINS = clk_dsp 0,1,2,3 clk_fab 4,5,6 clk_ref 7
export SCAN_BAND = 40

# spare cells
# groups on a grid of this pitch (x y in um) over the L, about 0.5% of the routed cell area; they are placed after
# the chains are stitched, so no spare flop joins a chain, and each tie cell drives at most the fanout limit of 8
export SPARE_PREFIX = spare_
# output ports taken straight from their registers: s_axis_tready must settle well before clk_fab's falling edge,
# where a fabric source that samples on it reads the handshake (stop_carrier with the layout's delays, run R17)
export DIRECT_PORTS = s_axis_tready
export SPARE_PITCH = 300 300
export SPARE_GROUP = sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 sg13g2_buf_1 1 \
                     sg13g2_dfrbp_1 2
export SPARE_TIE = sg13g2_tielo/L_LO
export SPARE_TIE_LOADS = 8

# placement
# the movable cells fill 39.5% of the free area of the L; a target just above that spreads them over the whole L,
# the arm above the notch included, where a target of 0.60 left that arm nearly empty
export PLACE_DENSITY = 0.45

# unit regions for global placement (carrier0, carrier1, corner, reference), none by default: held in regions,
# the units took 7 to 26% more wire and lost up to 0.2 ns of slack at global route (run R6)
export PLACE_REGIONS =
export PLACE_REGION_DENSITY = 0.6
export PLACE_WEST_SHARE = 0.2
export THREADS = 8
export PYTHON_EXE ?= python3

# clock tree
# the cells' fanout limit of 8 binds the clock nets too; leaves take 7 registers, so that the leaf of an SRAM's
# output registers has room for the SRAM's clock pin
export CTS_CLUSTER_SIZE = 7
export CTS_MAX_SKEW = 0.2
# trees delayed up to clk_dsp's mean arrival, and the cells that may stand between a clock port and its root buffer
# for it
export CTS_BALANCE_CLOCKS = clk_ref
export CTS_BALANCE_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 \
                           sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# repair after the tree
# the SRAM inputs need up to 1.4 ns of hold at the slow corner and the margin covers the routed wires to come
export HOLD_SLACK_MARGIN = 0.1
# capture's hold between domains meets no SRAM and wants no such margin; each buffer it adds is area over the L
export CAPTURE_HOLD_MARGIN = 0.03
# pins ahead of one end that may take its capture hold delay; more, and the end takes it at its own pin
export CROSSING_SPREAD = 8

# global route
export ROUTE_ADJUSTMENTS = Metal1 0.9 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_MARGIN = 30

# eco
# setup repair aims this far past zero, because it times the changed nets on estimates until they are extracted
export ECO_SETUP_MARGIN = 0.05
# hold repair on extracted wires needs no allowance for wires to come
export ECO_HOLD_MARGIN = 0.03

# fill
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# targets of the own checks
export CLOCK_INSERTION_MAX = 2.7
export CLOCK_SKEW_MAX = 0.6
