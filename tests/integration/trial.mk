# Integration trial of four blocks from the hand-off views

FGU_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(FGU_ROOT)/tools/tools.mk

QUAD_DIR      := $(FGU_ROOT)/tests/integration
QUAD_WORK     ?= $(FGU_ROOT)/build/integration
QUAD_THREADS  ?= 4
QUAD_PLATFORM := $(FLOW_HOME)/platforms/asap7
QUAD_NETLIST  := $(QUAD_WORK)/synth/fgu_quad.v
QUAD_RESULTS  := $(QUAD_WORK)/flow/results/asap7/fgu_quad/base
QUAD_LOGS     := $(QUAD_WORK)/flow/logs/asap7/fgu_quad/base
QUAD_REPORTS  := $(QUAD_WORK)/flow/reports/asap7/fgu_quad/base
QUAD_CHECKS   := $(QUAD_WORK)/checks
QUAD_TIMING   := $(QUAD_WORK)/timing
QUAD_CORNERS  := SS TT FF
QUAD_MODES    := func shift capture
QUAD_DONT_USE := $(strip $(shell sed -n 's/^export DONT_USE_CELLS *+*= *//p' $(QUAD_PLATFORM)/config.mk))

# The top's cells are RVT, in the files that the platform names for each
# corner, with the block's timing model of the corner and mode last. The
# functional models are fgu_CORNER.lib, the test modes' fgu_MODE_CORNER.lib.
quad_cells = $(addprefix $(QUAD_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
               AO_RVT_$(1)_nldm_211120.lib.gz INVBUF_RVT_$(1)_nldm_220122.lib.gz \
               OA_RVT_$(1)_nldm_211120.lib.gz SEQ_RVT_$(1)_nldm_220123.lib \
               SIMPLE_RVT_$(1)_nldm_211120.lib.gz)
quad_model = $(FGU_ROOT)/handoff/fgu_$(if $(filter func,$(2)),,$(2)_)$(1).lib
quad_libs = $(call quad_cells,$(1)) $(call quad_model,$(1),$(2))

QUAD_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(QUAD_DIR)/config.mk WORK_HOME=$(QUAD_WORK)/flow \
             NUM_CORES=$(QUAD_THREADS) FGU_ROOT=$(FGU_ROOT) QUAD_NETLIST=$(QUAD_NETLIST) \
             $(ORFS_TOOL_VARS)

QUAD_SESSION = cd $(FGU_ROOT) && env FGU_ROOT=$(FGU_ROOT) PLATFORM_DIR=$(QUAD_PLATFORM) \
               QUAD_RESULTS=$(QUAD_RESULTS) QUAD_REPORTS=$(QUAD_REPORTS) QUAD_LOGS=$(QUAD_LOGS)

.PHONY: trial synth layout checks picture timing

trial:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -f $(QUAD_DIR)/trial.mk layout && \
	  $(MAKE) --no-print-directory -f $(QUAD_DIR)/trial.mk checks picture; status=$$?; \
	  echo "integration: trial ended in $$(( $$(date +%s) - start )) s"; exit $$status

# synthesis of the shims around four block instances
synth: $(QUAD_NETLIST)

$(QUAD_NETLIST): $(QUAD_DIR)/fgu_quad.sv $(wildcard $(QUAD_DIR)/constraints/*.sdc) $(FGU_ROOT)/handoff/fgu_SS.lib
	@mkdir -p $(@D)
	@echo "integration: synthesis (log $(@D)/synth.log)"
	cd $(FGU_ROOT) && env FGU_ROOT=$(FGU_ROOT) DESIGN_NAME=fgu_quad SYNTH_RESULTS_DIR=$(@D) \
	  SYNTH_THREADS=$(QUAD_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(QUAD_DONT_USE)" \
	  SYNTH_LIB_FILES="$(call quad_libs,SS,func)" SYNTH_RTL_FILES=$(QUAD_DIR)/fgu_quad.sv \
	  SYNTH_SDC_FILE=$(QUAD_DIR)/constraints/fgu_quad_func.sdc \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

# every stage of the stock flow up to the final report, without the GDS,
# since the hand-off views hold no layout of the block
layout: $(QUAD_NETLIST)
	@echo "integration: layout in $(QUAD_WORK)/flow"
	rm -rf $(QUAD_WORK)/flow
	cd $(FGU_ROOT) && $(QUAD_ORFS) do-yosys do-1_synth do-floorplan do-place do-cts do-route do-finish

# block pins reached, router results and supplies of the routed top
checks:
	@mkdir -p $(QUAD_CHECKS)
	@test -s $(QUAD_RESULTS)/6_final.odb || { echo "integration: no routed top; run the layout first"; exit 1; }
	@$(QUAD_SESSION) QUAD_CHECKS=$(QUAD_CHECKS) \
	  $(PNR_EXE) -threads $(QUAD_THREADS) -exit $(QUAD_DIR)/check_layout.tcl > $(QUAD_CHECKS)/check_layout.log 2>&1 \
	  || { grep -E "ERROR|Error" $(QUAD_CHECKS)/check_layout.log | head -5; echo "integration: layout checks failed to run"; exit 1; }
	python3 $(QUAD_DIR)/check_pins.py --def $(QUAD_RESULTS)/6_final.def --lef $(FGU_ROOT)/handoff/fgu.lef \
	  --out $(QUAD_CHECKS)/block_pins.rpt
	python3 $(QUAD_DIR)/summarize_layout.py --logs $(QUAD_LOGS) --reports $(QUAD_REPORTS) \
	  --checks $(QUAD_CHECKS) --out $(QUAD_CHECKS)/layout_summary.rpt

# layout picture, drawn by the open layout viewer from the final DEF
picture:
	@test -s $(QUAD_RESULTS)/6_final.def || { echo "integration: no final DEF; run the layout first"; exit 1; }
	PLATFORM_DIR=$(QUAD_PLATFORM) PICTURE_LEF=$(FGU_ROOT)/handoff/fgu.lef PICTURE_DEF=$(QUAD_RESULTS)/6_final.def \
	  PICTURE_PNG=$(QUAD_WORK)/fgu_quad_layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(QUAD_THREADS) -exit $(QUAD_DIR)/picture.tcl > $(QUAD_WORK)/picture.log 2>&1
	@test -s $(QUAD_WORK)/fgu_quad_layout.png && echo "integration: picture $(QUAD_WORK)/fgu_quad_layout.png"

# Timing with the blocks' models: one session a corner and mode, each with
# that corner's Liberty alone
timing: $(foreach corner,$(QUAD_CORNERS),$(foreach mode,$(QUAD_MODES),$(QUAD_TIMING)/$(mode)_$(corner).rpt))
	@python3 $(QUAD_DIR)/summarize_timing.py --dir $(QUAD_TIMING) --modes "$(QUAD_MODES)" \
	  --corners "$(QUAD_CORNERS)" --out $(QUAD_TIMING)/summary.rpt

define quad_timing
$(QUAD_TIMING)/$(1)_$(2).rpt: $(QUAD_DIR)/timing.tcl $(wildcard $(QUAD_DIR)/constraints/*.sdc) FORCE
	@mkdir -p $$(@D)
	@test -s $(QUAD_RESULTS)/6_final.odb || { echo "integration: no routed top; run the layout first"; exit 1; }
	@echo "integration: timing $(1)_$(2) with $(notdir $(call quad_model,$(2),$(1))) (log $$(@D)/$(1)_$(2).log)"
	@$$(QUAD_SESSION) QUAD_MODE=$(1) QUAD_CORNER=$(2) QUAD_LIBS="$(call quad_libs,$(2),$(1))" QUAD_REPORT=$$@ \
	  $$(PNR_EXE) -threads $$(QUAD_THREADS) -exit $(QUAD_DIR)/timing.tcl > $$(@D)/$(1)_$(2).log 2>&1 \
	  || { grep -E "ERROR|Error" $$(@D)/$(1)_$(2).log | head -5; echo "integration: timing $(1)_$(2) failed"; rm -f $$@; exit 1; }
	@test -s $$@
endef
$(foreach mode,$(QUAD_MODES),$(foreach corner,$(QUAD_CORNERS),$(eval $(call quad_timing,$(mode),$(corner)))))

FORCE:
