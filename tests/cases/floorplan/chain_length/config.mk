# Chain longer than the limit

export DIE_AREA = 0 0 120 60
export CORE_AREA = 1.404 1.35 118.584 58.59
export FGU_UTILIZATION = 10.5
export FGU_UTILIZATION_TOLERANCE = 0.5
export FGU_UPRIGHT_MACROS = fakeram7_256x32
export FGU_TURNED_MACROS = fakeram7_2048x39
export FGU_SINGLE_HIGH_MACROS = fakeram7_256x32
export FGU_PIN_SIDES = west:rx_*,clk_core,rst_core_n east:tx_*,clk_tx,rst_tx_n south:scan_*,test_*
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export SCAN_CHAINS = 2
export SCAN_MAX_LENGTH = 3
export SCAN_CLOCK_ROOTS = u_occ_core.u_select.u_cell u_occ_tx.u_select.u_cell
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
