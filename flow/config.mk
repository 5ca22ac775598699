export DESIGN_NAME = yeovil_tsu
export PLATFORM = ihp-sg13g2

# design
FLOW_RTL ?= rtl/tsu_pkg.sv $(filter-out rtl/tsu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(FLOW_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/func.sdc

# SRAM macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# corners: setup at slow, hold at both
PLATFORM_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

export NUM_CORES = 12

# synthesis
# the area script maps for delay here and met the clock where the speed
# script did not; the buffers that ABC leaves are removed at the floorplan
export ABC_CLOCK_PERIOD_IN_PS = 8695
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# floorplan
# the outline is fixed from route-03 after routing: 1.4662 mm2 of cells and
# 2.1573 mm2 of macros at 52% utilization need a core of 6.968 mm2, 3,339 by
# 2,087 um at 1.6 to 1, here rounded to whole sites (6,957 of 0.48 um) and
# rows (552 of 3.78 um); the margins hold the supply ring, keep sites and
# tracks on one grid and keep the die at 1.6 to 1 as well
CORE_WIDTH = 3339.36
CORE_HEIGHT = 2086.56
MARGIN_X = 84.48
MARGIN_Y = 52.92
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(MARGIN_Y)" | bc)
export CORE_AREA = $(MARGIN_X) $(MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(MARGIN_Y)" | bc)
export MAKE_TRACKS = flow/hooks/tracks.tcl
export FASTROUTE_TCL = flow/hooks/fastroute.tcl
export PRE_IO_PLACEMENT_TCL = flow/hooks/pins.tcl
export MACRO_PLACEMENT_TCL = flow/hooks/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = flow/hooks/rows.tcl
export POST_FLOORPLAN_TCL = flow/hooks/scan_replace.tcl
export PDN_TCL = flow/hooks/pdn.tcl
export POST_PDN_TCL = flow/hooks/taps.tcl

# power grid
# TopMetal1 straps cover a quarter of the area, so that the east third drops
# no more than its share; each tap is 8 um of TopMetal1 over a 24 um Metal5
# band, against the 6 um and 22 um that 44 mA at 1.25 times needs
export GRID_STRAP_WIDTH = 8.0
export GRID_STRAP_PITCH = 64.0
export GRID_BAND_WIDTH = 24.0
export GRID_METAL5_WIDTH = 2.0
export GRID_METAL5_PITCH = 20.0
export GRID_TAP_POSITIONS = 0.20 0.55 0.85

# placement
# the routability mode reads every wire over a memory as overflow, which no
# cell move can cure, and it inflated the cells to 2.6 times their area
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = flow/hooks/scan_stitch.tcl
export POST_RESIZE_TCL = flow/hooks/test_nets.tcl
export POST_DETAIL_PLACE_TCL = flow/hooks/placed_repair.tcl

# clock tree
# the library's fanout limit of 8 binds the tree too, so clusters hold at
# most 8 sinks; the upper levels are buffered every 300 um, which took the
# mean insertion delay from 3.18 to 2.36 ns at the slow corner against 100 um
# (cts-05), and level balancing keeps the branches behind the ready queue's
# clock gates level with the rest; the arguments replace the flow's own
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 300 -balance_levels
export PRE_CTS_TCL = flow/hooks/clock_prepare.tcl
export POST_CTS_TCL = flow/hooks/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNCTIONAL_SDC = constraints/func.sdc

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# antennas are repaired once after global routing, with a margin on the
# ratio, in place of the flow's repair without one
export SKIP_ANTENNA_REPAIR = 1
# the floorplan stores the layer adjustments in the database; they are set
# again before global routing, so that a placed database takes a change
export PRE_GLOBAL_ROUTE_TCL = flow/hooks/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = flow/hooks/routed_checks.tcl
# the flow's repair after global routing is left out; routed_checks.tcl
# repairs slew, load, setup and hold in its own order, then antennas
export SKIP_INCREMENTAL_REPAIR = 1
# fill goes in before detailed routing and leaves no room for the flow's
# diodes after it (DPL-0036 in cts-01); detail_route_antennas.tcl takes out
# the fill near the failing nets for its own repair instead
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = flow/hooks/detail_route_antennas.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = flow/hooks/detail_route_prepare.tcl
# detailed routing ends after 12 passes; the markers that remain then are
# left to sign-off's routing check rather than to another hour of passes
export DETAILED_ROUTE_END_ITERATION = 12

# repair
# the flow estimates wires with sign-off's via resistance and corner
# capacitance; repair_design keeps a fifth of each slew and load limit in
# hand for the nets that legalization, the incremental route, the diodes and
# detailed routing change after the last repair (route-05: 257 slew and 64
# load misses at sign-off)
export LAYER_PARASITICS_FILE = flow/parasitics.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
