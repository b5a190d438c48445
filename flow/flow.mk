# Layout flow

FGU_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK     ?= $(FGU_ROOT)/build/flow
FLOW_THREADS  ?= 8
FLOW_VARIANT  ?= base

include $(FGU_ROOT)/tools/tools.mk

FLOW_CONFIG   := $(FGU_ROOT)/flow/config.mk
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/fgu/$(FLOW_VARIANT)
# the layout after the timing ECO, which sign-off and hand-off read
ECO_VARIANT   ?= eco
SIGNED_RESULTS := $(FLOW_WORK)/results/asap7/fgu/$(ECO_VARIANT)
FLOW_REPORTS  := $(FLOW_WORK)/reports/asap7/fgu/$(FLOW_VARIANT)
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/fgu/$(FLOW_VARIANT)
FLOW_SYNTH    := $(FLOW_WORK)/synth/$(FLOW_VARIANT)
FLOW_STAMPS   := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_NETLIST  := $(FLOW_SYNTH)/fgu.v
PLACED_DEF    := $(FLOW_RESULTS)/3_place.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.v
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7

FLOW_RTL_FILES ?= $(FGU_ROOT)/rtl/fgu_pkg.sv \
                  $(filter-out %/fgu_pkg.sv,$(sort $(wildcard $(FGU_ROOT)/rtl/*.sv)))
FLOW_SDC_FILES := $(sort $(wildcard $(FGU_ROOT)/constraints/*.sdc))

# settings shared with the layout configuration
flow_setting = $(strip $(shell sed -n 's/^export $(1) *+*= *//p' $(2)))
FLOW_VT       := $(call flow_setting,ASAP7_USE_VT,$(FLOW_CONFIG))
FLOW_MEMORIES := $(strip $(shell sed -n 's/^MEMORIES *= *//p' $(FLOW_CONFIG)))
FLOW_DONT_USE := $(call flow_setting,DONT_USE_CELLS,$(FLOW_PLATFORM)/config.mk) \
                 $(call flow_setting,FGU_DONT_USE,$(FLOW_CONFIG))

# slow corner for synthesis, cells first because the first file sets the units
FLOW_SYNTH_LIBS := $(filter-out %FAKE.lib,$(foreach vt,$(FLOW_VT), \
                     $(sort $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*)))) \
                   $(foreach memory,$(FLOW_MEMORIES),$(FLOW_PLATFORM)/lib/NLDM/$(memory).lib)

FLOW_SETTINGS := $(FLOW_VT) | $(FLOW_DONT_USE) | $(SYNTH_EFFORT)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
        NUM_CORES=$(FLOW_THREADS) FGU_ROOT=$(FGU_ROOT) FGU_NETLIST=$(FLOW_NETLIST) \
        FGU_SDC_FILE=$(FGU_ROOT)/constraints/fgu.sdc FGU_RTL_FILES="$(FLOW_RTL_FILES)" \
        DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_TOOL_VARS)

.PHONY: unit-spread turned-macro-access synth floorplan place cts route final clock-report clock-report-cases clock-report-case check-floorplan check-floorplan-cases FORCE

# Write a stamp that changes only when the listed contents change
# $(1) stage, $(2) files, $(3) other prerequisites
define flow_stamp
$(FLOW_STAMPS)/$(1).sum: $(3) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(FLOW_SETTINGS)'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FLOW_FLOORPLAN_SCRIPTS := $(addprefix $(FGU_ROOT)/flow/,clock_cells.tcl pins.tcl scan_swap.tcl macros.tcl south_pins.tcl edge_keepout.tcl anchors.tcl unit_guides.tcl pdn.tcl pdn_pads.tcl layer_rc.tcl)
FLOW_PLACE_SCRIPTS := $(addprefix $(FGU_ROOT)/flow/,post_global_place.tcl release_guides.tcl scan_stitch.tcl check_layout.tcl collect_checks.sh)
FLOW_CTS_SCRIPTS := $(addprefix $(FGU_ROOT)/flow/,pre_cts.tcl memory_clocks.tcl post_cts.tcl modes.tcl timing_summary.tcl)
FLOW_ROUTE_SCRIPTS := $(addprefix $(FGU_ROOT)/flow/,pre_global_route.tcl post_global_route.tcl modes.tcl timing_summary.tcl)
FLOW_FINAL_SCRIPTS := $(addprefix $(FGU_ROOT)/flow/,post_final_report.tcl mode_timing.tcl timing_summary.tcl)
# zeroes the stream-out's dates in the final GDS, so that builds compare equal
FLOW_GDS_DATES := $(FGU_ROOT)/scripts/gds_fixed_dates.py

$(eval $(call flow_stamp,synth,$(FLOW_RTL_FILES) $(FLOW_SDC_FILES) $(FGU_ROOT)/tools/synth.tcl $(FGU_ROOT)/tools/tools.mk))
$(eval $(call flow_stamp,floorplan,$(FLOW_NETLIST) $(FLOW_SDC_FILES) $(FLOW_CONFIG) $(FLOW_FLOORPLAN_SCRIPTS),$(FLOW_RESULTS)/1_synth.odb))
$(eval $(call flow_stamp,place,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_CONFIG) $(FLOW_PLACE_SCRIPTS),$(FLOW_RESULTS)/2_floorplan.odb))
# The layout tool's tree options stand in tools/tools.mk
$(eval $(call flow_stamp,cts,$(FLOW_RESULTS)/3_place.odb $(FLOW_CONFIG) $(FLOW_CTS_SCRIPTS) $(FGU_ROOT)/tools/tools.mk,$(FLOW_REPORTS)/layout_checks.rpt))
$(eval $(call flow_stamp,route,$(FLOW_RESULTS)/4_cts.odb $(FLOW_CONFIG) $(FLOW_ROUTE_SCRIPTS),$(FLOW_RESULTS)/4_cts.odb))
$(eval $(call flow_stamp,final,$(FLOW_RESULTS)/5_route.odb $(FLOW_CONFIG) $(FLOW_FINAL_SCRIPTS) $(FLOW_GDS_DATES),$(FLOW_RESULTS)/5_route.odb))
$(eval $(call flow_stamp,check,$(PLACED_DEF) $(FGU_ROOT)/scripts/check_floorplan.py $(FLOW_CONFIG) $(FGU_ROOT)/signoff/pending,$(PLACED_DEF)))

# synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sum
	@mkdir -p $(FLOW_SYNTH)
	cd $(FGU_ROOT) && env DESIGN_NAME=fgu SYNTH_RESULTS_DIR=$(FLOW_SYNTH) \
	  SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_DONT_USE="$(FLOW_DONT_USE)" SYNTH_LIB_FILES="$(FLOW_SYNTH_LIBS)" \
	  SYNTH_RTL_FILES="$(FLOW_RTL_FILES)" SYNTH_SDC_FILE=constraints/fgu.sdc \
	  $(SYNTH_CMD) > $(FLOW_SYNTH)/synth.log 2>&1 || { tail -20 $(FLOW_SYNTH)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(FLOW_SYNTH)/synth.log
	cd $(FGU_ROOT) && $(ORFS) do-yosys do-1_synth

# floorplan, SRAMs, scan swap, taps and power grid
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sum
	cd $(FGU_ROOT) && $(ORFS) do-floorplan

# placement with scan stitching, then the layout checks
place: $(FLOW_REPORTS)/layout_checks.rpt

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.sum
	cd $(FGU_ROOT) && $(ORFS) do-place

$(FLOW_REPORTS)/layout_checks.rpt: $(FLOW_RESULTS)/3_place.odb
	cd $(FGU_ROOT) && for mode in flow func shift capture; do \
	  $(ORFS) run RUN_SCRIPT=$(FGU_ROOT)/flow/check_layout.tcl \
	    RUN_LOG_NAME_STEM=check_$$mode FGU_CHECK_MODE=$$mode > /dev/null || exit 1; \
	done
	@status=0; $(FGU_ROOT)/flow/collect_checks.sh $(FLOW_LOGS) > $@.new || status=$$?; \
	  cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# The checks write the placed DEF and netlist
$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_REPORTS)/layout_checks.rpt

# clock trees from the controllers, SRAM clocks, then timing repair
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sum
	cd $(FGU_ROOT) && $(ORFS) do-cts

# global route with repair, detailed route, fill cells
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sum
	cd $(FGU_ROOT) && $(ORFS) do-route

# metal fill, final report, the final DEF, netlist and SDC, then the GDS
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.sum
	cd $(FGU_ROOT) && $(ORFS) do-finish do-gds
	python3 $(FLOW_GDS_DATES) $@
	cd $(FGU_ROOT) && for mode in func shift capture; do \
	  echo "Final timing: $$mode"; \
	  $(ORFS) run RUN_SCRIPT=$(FGU_ROOT)/flow/mode_timing.tcl \
	    RUN_LOG_NAME_STEM=6_timing_$$mode FGU_TIMING_MODE=$$mode > /dev/null || exit 1; \
	  awk 'NR > 1 && $$6 > 0 {print "  failing:", $$0}' $(FLOW_REPORTS)/6_final_$${mode}_timing.rpt; \
	done

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.sdc: $(FLOW_RESULTS)/6_final.gds

# clock insertion and skew by domain, on the final layout with its
# extracted parasitics, or on CLOCK_STAGE=4_cts with estimated wires
CLOCK_STAGE ?= 6_final
CLOCK_RESULTS = $(if $(filter 6_final,$(CLOCK_STAGE)),$(SIGNED_RESULTS),$(FLOW_RESULTS))
CLOCK_SPEF = $(if $(filter 6_final,$(CLOCK_STAGE)),$(SIGNED_RESULTS)/6_final.spef)

# $(1) design, $(2) constraints, $(3) parasitics or nothing, $(4) top, $(5) report
define clock_report
cd $(FGU_ROOT) && $(ORFS) run RUN_SCRIPT=$(FGU_ROOT)/scripts/clock_report.tcl \
  RUN_LOG_NAME_STEM=clock_report_$(basename $(notdir $(5))) CLOCK_DESIGN=$(1) CLOCK_SDC=$(2) \
  CLOCK_SPEF=$(3) CLOCK_TOP=$(4) CLOCK_REPORT=$(5)
endef

# CLOCK_MODE=capture reads that mode's constraints instead of the layout's
# functional ones. Shift is left out: its registers are clocked from
# scan_clk, not from the ports that the report names.
CLOCK_MODE ?= func
CLOCK_SDC_FILE = $(FGU_ROOT)/constraints/$(if $(filter func,$(CLOCK_MODE)),fgu.sdc,fgu_$(CLOCK_MODE).sdc)
CLOCK_SUFFIX = $(if $(filter func,$(CLOCK_MODE)),,_$(CLOCK_MODE))

clock-report: $(CLOCK_RESULTS)/$(CLOCK_STAGE).odb
	@case "$(CLOCK_MODE)" in func|capture) ;; *) echo "clock-report: CLOCK_MODE is func or capture, not $(CLOCK_MODE)"; exit 1;; esac
	$(call clock_report,$<,$(CLOCK_SDC_FILE),$(CLOCK_SPEF),fgu,$(FLOW_REPORTS)/clock_$(CLOCK_STAGE)$(CLOCK_SUFFIX).rpt)

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef: $(FLOW_RESULTS)/6_final.gds

# the report must pass its clean case and fail each bad one
clock-report-cases:
	$(FGU_ROOT)/tests/cases/clock/run_cases.sh

clock-report-case:
	$(call clock_report,$(CLOCK_CASE)/netlist.v,$(dir $(CLOCK_CASE))clocks.sdc,,clock_case,$(CLOCK_CASE_REPORT))

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_REPORTS)/check_floorplan.rpt

$(FLOW_REPORTS)/check_floorplan.rpt: $(FLOW_STAMPS)/check.sum
	@status=0; python3 $(FGU_ROOT)/scripts/check_floorplan.py --def $(PLACED_DEF) \
	  --config $(FLOW_CONFIG) --lef-dir $(FLOW_PLATFORM)/lef --pending $(FGU_ROOT)/signoff/pending > $@.new || status=$$?; \
	  cat $@.new; [ $$status -eq 0 ] && mv $@.new $@

# where each unit's cells lie on the placed DEF, and the nets across the maps
unit-spread: $(PLACED_DEF)
	python3 $(FGU_ROOT)/scripts/unit_spread.py --def $(PLACED_DEF) --lef-dir $(FLOW_PLATFORM)/lef

# the check must fail on each bad case
check-floorplan-cases:
	$(FGU_ROOT)/tests/cases/floorplan/run_cases.sh

# pin access of the map macro upright and turned on its side
turned-macro-access:
	ACCESS_WORK=$(FLOW_WORK)/turned_macro PNR_EXE=$(PNR_EXE) $(FGU_ROOT)/tests/cases/turned_macro/run.sh

# timing ECO on the routed layout; its variant is the layout that sign-off,
# the picture, the scan flush and the hand-off views read
include $(FGU_ROOT)/flow/eco.mk
