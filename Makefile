# Lumbini-FGU build
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
SIGNOFF_CONFIG := signoff/fgu.toml
JOBS ?= 8

include tools/sim.mk
include flow/flow.mk
include tools/equiv.mk
include tools/scan.mk
include flow/handoff.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MODEL_FILES := $(wildcard tb/models/*.sv)

picture_phony := picture
.PHONY: integration-trial integration-timing scan-flush scan-flush-fault atpg atpg-fault atpg-check-all atpg-cases atpg-transition atpg-transition-fault atpg-transition-check-all shift-power shift-power-fault check-slvt check-slvt-final check-slvt-cases check-die-bounds check-die-bounds-cases gds-dates-cases function-checks picture help lint model-test occ-sim occ-sim-fault xprop xprop-fault bench mutants early ci signoff clean

help:
	@echo "targets: lint model-test occ-sim bench mutants synth floorplan place check-floorplan equiv early ci signoff"

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module fgu tests/lint/waivers.vlt $(RTL_FILES) $(MODEL_FILES)

# Reference model self-test
model-test:
	python3 model/test_fgu_model.py

# Clock controller simulation, and its injected fault that must fail
occ-sim:
	SIM="$(SIM)" tests/occ/run.sh

occ-sim-fault:
	@if SIM="$(SIM)" tests/occ/run.sh +fault=extra_pulse; then echo "occ: the injected fault passed"; exit 1; fi
	@echo "occ: the injected fault failed as it must"

# Four-state run after reset, and its injected faults that must fail
xprop:
	SIM="$(SIM)" tests/xprop/run.sh

xprop-fault:
	@for fault in x_reset x_command; do \
	    if SIM="$(SIM)" tests/xprop/run.sh +fault=$$fault; then echo "xprop: the injected fault $$fault passed"; exit 1; fi; \
	    echo "xprop: the injected fault $$fault failed as it must"; \
	done

# Sign-off groups used while working; each gets its own folder
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

# The function checks that CI runs at every landing
function-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/function

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# Layout picture for the README, drawn by the open layout viewer
picture: $(SIGNED_RESULTS)/6_final.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=$(SIGNED_RESULTS)/6_final.def PICTURE_PNG=$(CURDIR)/doc/images/fgu_layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	@test -s doc/images/fgu_layout.png

# Scan shift flush of the routed netlist, and its injected faults that must fail
scan-flush: $(SIGNED_RESULTS)/6_final.v
	SCAN_SIM="$(SCAN_SIM)" SCAN_WORK=$(CURDIR)/$(BUILD)/scan tests/scan/run.sh --netlist $< --platform $(FLOW_PLATFORM)

scan-flush-fault: $(SIGNED_RESULTS)/6_final.v
	@for fault in tie_si swap; do \
	    status=0; SCAN_SIM="$(SCAN_SIM)" SCAN_WORK=$(CURDIR)/$(BUILD)/scan \
	      tests/scan/run.sh --netlist $< --platform $(FLOW_PLATFORM) --fault $$fault || status=$$?; \
	    case $$status in \
	      1) echo "scan-flush-fault: the injected fault $$fault failed the flush as it must";; \
	      0) echo "scan-flush-fault: the injected fault $$fault passed the flush"; exit 1;; \
	      *) echo "scan-flush-fault: the flush gave no verdict on the fault $$fault (exit $$status)"; exit 1;; \
	    esac; \
	done

# Scan shift power at the typical corner, from a flush that records the
# design's activity once every chain is full
POWER_THREADS ?= 4
POWER_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach lef,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(lef)_1x_220121a.lef) \
             $(foreach memory,$(FLOW_MEMORIES),$(FLOW_PLATFORM)/lef/$(memory).lef)

shift-power: $(SIGNED_RESULTS)/6_final.v $(HANDOFF_DIR)/spef/fgu_TT.spef
	SCAN_SIM="$(SCAN_SIM)" SCAN_WORK=$(CURDIR)/$(BUILD)/scan tests/scan/run.sh --netlist $< \
	  --platform $(FLOW_PLATFORM) --vcd $(BUILD)/scan/power/shift.vcd
	POWER_STA="$(STA_EXE) -no_splash -no_init -exit -threads $(POWER_THREADS)" tests/scan/shift_power.sh \
	  --netlist $< --spef $(HANDOFF_DIR)/spef/fgu_TT.spef --vcd $(BUILD)/scan/power/shift.vcd \
	  --lefs "$(POWER_LEFS)" --libs "$(call handoff_libs,TT)" --log $(BUILD)/scan/power/power.log

# The pricing must fail on a recording whose span outlasts its activity
shift-power-fault: $(SIGNED_RESULTS)/6_final.v $(HANDOFF_DIR)/spef/fgu_TT.spef
	@test -s $(BUILD)/scan/power/shift.vcd || { echo "shift-power-fault: run make shift-power first"; exit 1; }
	@last=$$(grep '^#[0-9]' $(BUILD)/scan/power/shift.vcd | tail -1 | cut -c2-); \
	  { cat $(BUILD)/scan/power/shift.vcd; echo "#$$((last + 200000))"; } > $(BUILD)/scan/power/shift_long.vcd
	@status=0; POWER_STA="$(STA_EXE) -no_splash -no_init -exit -threads $(POWER_THREADS)" tests/scan/shift_power.sh \
	  --netlist $< --spef $(HANDOFF_DIR)/spef/fgu_TT.spef --vcd $(BUILD)/scan/power/shift_long.vcd \
	  --lefs "$(POWER_LEFS)" --libs "$(call handoff_libs,TT)" --log $(BUILD)/scan/power/power_long.log || status=$$?; \
	case $$status in \
	  1) echo "shift-power-fault: the stretched recording failed as it must";; \
	  0) echo "shift-power-fault: the stretched recording passed"; exit 1;; \
	  *) echo "shift-power-fault: no verdict on the stretched recording (exit $$status)"; exit 1;; \
	esac

# Stuck-at ATPG of the routed netlist with its simulation check, the check
# run on patterns with one expected bit flipped, which must fail, and the cases
ATPG_THREADS ?= 4
# seconds of test generation for each of the two runs; 0 for no limit, so
# that the figures repeat exactly
ATPG_BUDGET ?= 0
ATPG_CHAINS ?=
ATPG_RUN = SCAN_SIM="$(SCAN_SIM)" ATPG_WORK=$(CURDIR)/$(BUILD)/atpg tests/atpg/run.sh \
           --platform $(FLOW_PLATFORM) --threads $(ATPG_THREADS) --budget $(ATPG_BUDGET) \
           $(if $(ATPG_CHAINS),--chains $(ATPG_CHAINS))

atpg: $(SIGNED_RESULTS)/6_final.v
	$(ATPG_RUN) --netlist $< --simulate all

atpg-fault: $(SIGNED_RESULTS)/6_final.v
	@status=0; $(ATPG_RUN) --netlist $< --fault flip || status=$$?; \
	case $$status in \
	  1) echo "atpg-fault: the flipped bit failed the check as it must";; \
	  0) echo "atpg-fault: the flipped bit passed the check"; exit 1;; \
	  *) echo "atpg-fault: the check gave no verdict (exit $$status)"; exit 1;; \
	esac

# Every pattern through the gate-level simulation again, on the patterns
# that make atpg wrote
atpg-check-all: $(SIGNED_RESULTS)/6_final.v
	$(ATPG_RUN) --netlist $< --reuse --simulate all

atpg-cases:
	FLOW_HOME=$(FLOW_HOME) ATPG_CASES_WORK=$(CURDIR)/$(BUILD)/atpg/cases tests/cases/atpg/run_cases.sh

# Transition ATPG, launch on capture with the double pulse, in a folder of
# its own: every pattern through the simulation, the check with one expected
# bit flipped, which must fail, and the simulation again without generating
ATPG_TRANSITION_BUDGET ?= 0
ATPG_TRANSITION_RUN = SCAN_SIM="$(SCAN_SIM)" ATPG_WORK=$(CURDIR)/$(BUILD)/atpg_transition tests/atpg/run.sh \
           --model transition --platform $(FLOW_PLATFORM) --threads $(ATPG_THREADS) \
           --budget $(ATPG_TRANSITION_BUDGET) $(if $(ATPG_CHAINS),--chains $(ATPG_CHAINS))

atpg-transition: $(SIGNED_RESULTS)/6_final.v
	$(ATPG_TRANSITION_RUN) --netlist $< --simulate all

atpg-transition-fault: $(SIGNED_RESULTS)/6_final.v
	@status=0; $(ATPG_TRANSITION_RUN) --netlist $< --fault flip || status=$$?; \
	case $$status in \
	  1) echo "atpg-transition-fault: the flipped bit failed the check as it must";; \
	  0) echo "atpg-transition-fault: the flipped bit passed the check"; exit 1;; \
	  *) echo "atpg-transition-fault: the check gave no verdict (exit $$status)"; exit 1;; \
	esac

atpg-transition-check-all: $(SIGNED_RESULTS)/6_final.v
	$(ATPG_TRANSITION_RUN) --netlist $< --reuse --simulate all

# SLVT share of the placed and of the routed layout, and the check's cases
check-slvt: $(PLACED_DEF)
	python3 scripts/check_slvt.py $(PLACED_DEF)

check-slvt-final: $(SIGNED_RESULTS)/6_final.def
	python3 scripts/check_slvt.py $(SIGNED_RESULTS)/6_final.def

check-slvt-cases:
	tests/cases/slvt/run_cases.sh

# Every layer of the final GDS inside the die, and the check's cases
check-die-bounds: $(SIGNED_RESULTS)/6_final.gds $(SIGNED_RESULTS)/6_final.def
	python3 scripts/check_die_bounds.py --gds $(SIGNED_RESULTS)/6_final.gds --def $(SIGNED_RESULTS)/6_final.def \
	  --layers $(FLOW_PLATFORM)/KLayout/asap7.lyp

check-die-bounds-cases:
	tests/cases/die_bounds/run_cases.sh

# the GDS date fix's cases
gds-dates-cases:
	tests/cases/gds_dates/run_cases.sh

# Integration trial of four blocks at a top, from the committed hand-off views
integration-trial:
	$(MAKE) --no-print-directory -f tests/integration/trial.mk trial

integration-timing:
	$(MAKE) --no-print-directory -f tests/integration/trial.mk -j4 QUAD_THREADS=1 timing

# Continuous integration
ci: function-checks model-test occ-sim occ-sim-fault xprop xprop-fault place check-floorplan check-floorplan-cases check-slvt check-slvt-cases check-die-bounds-cases gds-dates-cases atpg-cases integration-trial integration-timing clock-report-cases equiv early

# Whole sign-off from the routed layout, then the project's own checks
signoff: $(SIGNED_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff-models
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)
	$(MAKE) --no-print-directory occ-sim xprop check-floorplan check-slvt-final check-die-bounds clock-report scan-flush scan-flush-fault shift-power atpg atpg-fault equiv
	$(MAKE) --no-print-directory clock-report CLOCK_MODE=capture
	$(MAKE) --no-print-directory handoff

clean:
	rm -rf $(BUILD)/fgu $(BUILD)/signoff
