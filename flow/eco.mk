# Timing ECO on the routed layout

# Margins are in ns and are converted to the library's unit in the stage.
ECO_FROM          ?= $(FLOW_VARIANT)
ECO_VARIANT       ?= eco
ECO_SETUP_MARGIN  ?= 0.010
ECO_HOLD_MARGIN   ?= 0.015
ECO_HOLD_BUFFER   ?= BUFx2_ASAP7_75t_R
# the buffer put between an input port and its logic where repair left none
ECO_PORT_BUFFER   ?= BUFx2_ASAP7_75t_R
ECO_ROUTE_TRIES   ?= 3
ECO_THREADS       ?= $(FLOW_THREADS)

ECO_SOURCE   := $(FLOW_WORK)/results/asap7/fgu/$(ECO_FROM)
ECO_RESULTS  := $(FLOW_WORK)/results/asap7/fgu/$(ECO_VARIANT)
ECO_REPORTS  := $(FLOW_WORK)/reports/asap7/fgu/$(ECO_VARIANT)
ECO_STAMPS   := $(FLOW_WORK)/stamps/$(ECO_VARIANT)
ECO_SCRIPTS  := $(addprefix $(FGU_ROOT)/flow/,eco.tcl eco_procs.tcl pre_global_route.tcl modes.tcl timing_summary.tcl layer_rc.tcl)
ECO_SETTINGS := $(ECO_FROM) | $(ECO_SETUP_MARGIN) | $(ECO_HOLD_MARGIN) | $(ECO_HOLD_BUFFER) | $(ECO_PORT_BUFFER) | $(FLOW_DONT_USE)

# The stock flow, pointed at the ECO variant
ECO_ORFS := $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS)) \
            ECO_SOURCE=$(ECO_SOURCE) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
            ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER=$(ECO_HOLD_BUFFER) \
            ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) \
            ECO_ROUTE_TRIES=$(ECO_ROUTE_TRIES) ECO_THREADS=$(ECO_THREADS)

.PHONY: eco

# Write a stamp that changes only when the listed contents change, and
# stop where an input is missing
# $(1) stage, $(2) files, $(3) other prerequisites
define eco_stamp
$(ECO_STAMPS)/$(1).sum: $(3) FORCE
	@for file in $(2); do test -s $$$$file || { echo "$(1): $$$$file is missing"; exit 1; }; done
	@mkdir -p $$(@D)
	@{ echo '$(ECO_SETTINGS)'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Patch the routed layout of the source variant, which make brings up to
# date first like any other stage
$(eval $(call eco_stamp,eco,$(ECO_SOURCE)/5_route.odb $(ECO_SOURCE)/5_route.sdc $(FLOW_CONFIG) $(ECO_SCRIPTS) $(FLOW_SDC_FILES),$(ECO_SOURCE)/5_route.odb))
$(eval $(call eco_stamp,eco_final,$(ECO_RESULTS)/5_route.odb $(FLOW_CONFIG) $(FLOW_FINAL_SCRIPTS) $(FLOW_GDS_DATES),$(ECO_RESULTS)/5_route.odb))

# repair, written as the routed layout of the ECO variant
$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/eco.sum
	cd $(FGU_ROOT) && $(ECO_ORFS) run RUN_SCRIPT=$(FGU_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	@test -s $@

$(ECO_RESULTS)/5_route.sdc: $(ECO_RESULTS)/5_route.odb

# fill, final report and GDS of the ECO variant, then its timing by mode
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/eco_final.sum
	cd $(FGU_ROOT) && $(ECO_ORFS) do-finish do-gds
	python3 $(FLOW_GDS_DATES) $@
	cd $(FGU_ROOT) && for mode in func shift capture; do \
	  echo "ECO timing: $$mode"; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(FGU_ROOT)/flow/mode_timing.tcl \
	    RUN_LOG_NAME_STEM=6_timing_$$mode FGU_TIMING_MODE=$$mode > /dev/null || exit 1; \
	  awk 'NR > 1 && $$6 > 0 {print "  failing:", $$0}' $(ECO_REPORTS)/6_final_$${mode}_timing.rpt; \
	done
	@cat $(ECO_REPORTS)/eco.rpt

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v \
$(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.gds
