# Layout settings of the four-port top

export DESIGN_NAME     = fgu_quad
export DESIGN_NICKNAME = fgu_quad
export PLATFORM        = asap7

export SDC_FILE        = $(FGU_ROOT)/tests/integration/constraints/fgu_quad_func.sdc

# synthesis
export CORNER          = WC
export SYNTH_NETLIST_FILES = $(QUAD_NETLIST)

# the block, from its committed views alone
export ADDITIONAL_LEFS = $(FGU_ROOT)/handoff/fgu.lef
export ADDITIONAL_LIBS = $(FGU_ROOT)/handoff/fgu_SS.lib
export LAYER_PARASITICS_FILE = $(FGU_ROOT)/flow/layer_rc.tcl

# floorplan
# Two rows of two blocks. The west column is mirrored (MY), so that every
# west edge faces the receive shims in the 40 um channel in the middle and
# every east edge a transmit shim in a 30 um channel at the die's side.
# x of an upright block is a multiple of the 48 nm M5 pitch, and x of a
# mirrored one is 20 nm past one, since the block is 333.7 um wide: both
# then put their south pins on the M5 tracks. y is a multiple of the M4
# pitch for the pins on the west and east edges, and the rows are 180 um
# apart, a multiple of the 20 um strap pitch, so one M8 pattern lines up
# with the straps of both rows. The 12.8 um between the rows carries the
# upper row's scan and test wires to the die's sides.
export DIE_AREA        = 0 0 767.664 386.64
export CORE_AREA       = 0.216 0.27 767.448 386.37
export QUAD_PLACEMENT  = u_port0 30.020 15.120 MY u_port1 403.728 15.120 R0 \
                         u_port2 30.020 195.120 MY u_port3 403.728 195.120 R0
export MACRO_PLACEMENT_TCL = $(FGU_ROOT)/tests/integration/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS  = $(FGU_ROOT)/tests/integration/io.tcl
export PDN_TCL         = $(FGU_ROOT)/tests/integration/pdn.tcl
export POST_PDN_TCL    = $(FGU_ROOT)/tests/integration/post_pdn.tcl

# placement
export PLACE_DENSITY   = 0.45
export PRE_RESIZE_TCL  = $(FGU_ROOT)/tests/integration/test_buffers.tcl

# clock trees
# The tree builder balances the top's registers against each block's
# clock tree path from its timing model. The layout tool's make include
# adds its own bound on skew in PNR_CTS_ARGS.
export CTS_ARGS        = -sink_clustering_enable -repair_clock_nets $(PNR_CTS_ARGS)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# finishing: static drop of the top's own cells
export PWR_NETS_VOLTAGES = VDD 0.63
export GND_NETS_VOLTAGES = VSS 0.0
