# Tool commands and options

# synthesis
SYNTH_CMD      := gatesyn $(FGU_ROOT)/tools/synth.tcl
SYNTH_EFFORT   ?= medium
SYNTH_SUMMARY  := grep -h "FLOW-040"

# place and route, through the stock flow
PNR_EXE        := /usr/local/bin/laypnr
# Bound the skew, or the tree builder spends it on timing, and aim at a
# 50 ps slew at the registers (37.5 ps from the libraries), which gives the
# core tree fewer leaf buffers and levels (runs record 35)
PNR_CTS_ARGS   := -max_skew 50 -max_slew 50
ORFS_TOOL_VARS := OPENROAD_EXE=$(PNR_EXE) PNR_CTS_ARGS="$(PNR_CTS_ARGS)"

# timing reader for the hand-off views' read-back check
STA_EXE        := /usr/local/bin/openroad
