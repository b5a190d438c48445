# Layout settings

export DESIGN_NAME     = fgu
export DESIGN_NICKNAME = fgu
export PLATFORM        = asap7

export SDC_FILE        = $(FGU_ROOT)/constraints/fgu.sdc

# synthesis
export CORNER          = WC
export ASAP7_USE_VT    = RVT LVT
export VERILOG_FILES   = $(FGU_RTL_FILES)
export SYNTH_NETLIST_FILES = $(FGU_NETLIST)

# Keep out flops without a scan twin, so that every register can become
# an SDFH after the floorplan. These extend the platform's list.
export FGU_DONT_USE    = DFFHQx4_* DFFLQ* DHL* DLL* SDFL* *_ASAP7_75t_SL

# corners and SRAM views
MEMORIES               = fakeram_256x128 fakeram7_2048x39 fakeram7_256x32
MEMORY_LIBS            = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)

# SLVT buffers for the clock trees only (see the clock tree settings)
CLOCK_LIB_DIR          = $(PLATFORM_DIR)/lib/NLDM
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# corners
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(CLOCK_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz $(MEMORY_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(CLOCK_LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz $(MEMORY_LIBS)
export LAYER_PARASITICS_FILE = $(FGU_ROOT)/flow/layer_rc.tcl

# floorplan
# The smallest 2:1 die that holds an upright map macro: the 2:1 outline at
# 54% is lower than the map macros, which cannot be turned on their side
# (see the plan's floorplan section). The core's 618 rows start one row
# above the die's south edge, so that the edge rails stay inside the die,
# and hold the 166.6 um maps. The ratio is 1.996:1.
export DIE_AREA        = 0 0 333.7 167.2
export CORE_AREA       = 0.216 0.27 333.484 167.15
export FGU_UTILIZATION = 54
export FGU_UTILIZATION_TOLERANCE = 0.5
export FGU_UPRIGHT_MACROS = fakeram_256x128 fakeram7_2048x39 fakeram7_256x32
export FGU_TURNED_MACROS =
export FGU_SINGLE_HIGH_MACROS = fakeram_256x128
export FGU_PIN_SIDES   = west:rx_*,clk_core,rst_core_n east:tx_*,clk_tx,rst_tx_n south:scan_*,test_*

export PRE_FLOORPLAN_TCL   = $(FGU_ROOT)/flow/clock_cells.tcl
export FOOTPRINT_TCL       = $(FGU_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(FGU_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FGU_ROOT)/flow/macros.tcl
# Width in um of the strips along the west and east core edges that hold
# the port registers (flow/anchors.tcl)
export FGU_PORT_STRIP = 4.0
# Width in um of the ingress area west of the first bank column
export FGU_INGRESS_WIDTH = 14
# Width in um of the reader channel west of the map copies
export FGU_READER_WIDTH = 12
# Banks stand single high, the even ones at the south edge facing east and
# the odd ones at the north edge facing west. The gap in um between two bank
# columns, and the channels in um left under the south banks and over the
# north ones for the wires along the edges (multiples of the 48 nm M4 pitch)
export FGU_BANK_GAP = 4.0
export FGU_SOUTH_BANK_LIFT = 2.016
export FGU_NORTH_BANK_DROP = 2.016
export FGU_NORTH_BANK_ORIENT = R0

# Keep 2 um clear of cells around each SRAM so that the M4 pins on its edge
# can be reached. macros.tcl sizes the channels between the columns.
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FGU_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(FGU_ROOT)/flow/pdn_pads.tcl

# scan
export SCAN_CHAINS     = 40
export SCAN_MAX_LENGTH = 400
export SCAN_CLOCK_ROOTS = u_occ_core.u_select.u_cell u_occ_tx.u_select.u_cell
export SCAN_EXCLUDE    = u_occ_core.* u_occ_tx.* u_rst_core.* u_rst_tx.*

# placement
export PLACE_DENSITY   = 0.60
# Keep cells out of the first 4.32 um (16 rows) along the south and north
# core edges, where the SRAMs' lowest pins meet the die margin: with them,
# global routing left gcell edges one track over there (flow/edge_keepout.tcl)
export FGU_EDGE_KEEPOUT = 4.32
# A band east of the maps for the crossing FIFOs' registers during global
# placement, leaving FGU_XCROSS_GUIDE_GAP um beside map copy 1's pins to the
# reader (flow/unit_guides.tcl, released after global placement).
# FGU_XCROSS_GUIDE_UNITS adds the transmit units, FGU_XCROSS_GUIDE_MEMBERS
# chooses which unnamed cells join (served or connected), and
# FGU_XCROSS_GUIDE_SPLIT = 1 cuts the band by clock domain. On the trial
# die the crossing alone gave more overflow than the placer's own spread
# (runs record 15); on this die the crossing alone left no room east of the
# maps (runs record 23). Every transmit unit in the band, with the maps 38 um
# further west and the cells that tie to them by connection, gives the
# plan's west-to-east order (runs record 35); the core clock then needs the
# two trees of pre_cts.tcl to stay under 350 ps in capture (runs record 38).
export FGU_XCROSS_GUIDE_WIDTH = 75.8
export FGU_XCROSS_GUIDE_UNITS = u_egress.u_xcross u_egress.u_remap u_egress.u_reply_queue u_egress.u_client_table
export FGU_XCROSS_GUIDE_MEMBERS = connected
export FGU_XCROSS_GUIDE_SPLIT = 0
export FGU_XCROSS_GUIDE_GAP = 4.32
export POST_GLOBAL_PLACE_TCL = $(FGU_ROOT)/flow/post_global_place.tcl

# clock tree
# Build the trees of SLVT buffers, whose library is read for layout alone.
# The core tree spans the whole die from the west edge, and with LVT
# buffers its latest registers were 20 to 45 ps over the 350 ps of the
# shims at SS. Every other step is kept off SLVT by the dont-use list. The
# layout tool's make include adds its own bound on skew in PNR_CTS_ARGS.
CLOCK_BUFFERS          = BUFx8 BUFx12 BUFx16f BUFx24
export CTS_ARGS        = -sink_clustering_enable -repair_clock_nets \
                         -buf_list {$(addsuffix _ASAP7_75t_SL,$(CLOCK_BUFFERS))} $(PNR_CTS_ARGS)
export PRE_CTS_TCL     = $(FGU_ROOT)/flow/pre_cts.tcl
# The core clock's registers west of x = FGU_CORE_TREE_SPLIT um get a tree
# of their own, those east of it another, each under a buffer of
# FGU_CORE_TREE_SPLIT_CELL beside the controller; FGU_CORE_TREE_WEST_DELAY
# buffers of FGU_CORE_TREE_WEST_DELAY_CELL delay the shorter west tree
# (flow/pre_cts.tcl, runs record 38). 0 keeps one tree. The east tree's
# split buffer and the root of its trunk are SLVT cells of their own
# (flow/pre_cts.tcl and flow/post_cts.tcl, runs record 40).
export FGU_CORE_TREE_SPLIT = 215
export FGU_CORE_TREE_SPLIT_CELL = BUFx16f_ASAP7_75t_L
export FGU_CORE_TREE_EAST_CELL = BUFx16f_ASAP7_75t_SL
export FGU_CORE_TREE_EAST_ROOT_CELL = BUFx16f_ASAP7_75t_SL
export FGU_CORE_TREE_WEST_DELAY = 1
export FGU_CORE_TREE_WEST_DELAY_CELL = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL    = $(FGU_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
# Fill next to the SLVT clock buffers with SLVT fillers, since a filler
# must match the threshold implant of its neighbours. The platform adds
# the LVT ones.
export FILL_CELLS      = $(addsuffix R,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FGU_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FGU_ROOT)/flow/post_global_route.tcl
# Rounds against congestion of the full route of every net after the
# repairs at global routing (flow/post_global_route.tcl)
export FGU_GRT_FINAL_ITERATIONS = 100

# finishing
export POST_FINAL_REPORT_TCL = $(FGU_ROOT)/flow/post_final_report.tcl
