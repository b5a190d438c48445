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
export FGU_DONT_USE    = DFFHQx4_* DFFLQ* DHL* DLL* SDFL*

# corners and SRAM views
MEMORIES               = fakeram_256x128 fakeram7_2048x39 fakeram7_256x32
MEMORY_LIBS            = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(MEMORY_LIBS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export LAYER_PARASITICS_FILE = $(FGU_ROOT)/flow/layer_rc.tcl

# floorplan
export DIE_AREA        = 0 0 342 171
export CORE_AREA       = 1.404 1.35 340.596 169.65
export FGU_UTILIZATION = 54
export FGU_UTILIZATION_TOLERANCE = 2
export FGU_UPRIGHT_MACROS = fakeram7_2048x39
export FGU_PIN_SIDES   = west:rx_*,clk_core,rst_core_n east:tx_*,clk_tx,rst_tx_n south:scan_*,test_*

export PRE_FLOORPLAN_TCL   = $(FGU_ROOT)/flow/clock_cells.tcl
export FOOTPRINT_TCL       = $(FGU_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(FGU_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FGU_ROOT)/flow/macros.tcl

# Keep 2 um clear of cells around each SRAM so that the M4 pins on its edge
# can be reached. macros.tcl sizes the channels between the columns.
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FGU_ROOT)/flow/pdn.tcl

# scan
export SCAN_CHAINS     = 40
export SCAN_MAX_LENGTH = 400
export SCAN_CLOCK_ROOTS = u_occ_core.u_select.u_cell u_occ_tx.u_select.u_cell
export SCAN_EXCLUDE    = u_occ_core.* u_occ_tx.* u_rst_core.* u_rst_tx.*

# placement
export PLACE_DENSITY   = 0.60
export POST_GLOBAL_PLACE_TCL = $(FGU_ROOT)/flow/scan_stitch.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL    = $(FGU_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
