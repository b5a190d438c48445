# Hand-off views of the final layout

HANDOFF_RESULTS  ?= $(SIGNED_RESULTS)
HANDOFF_SIGNOFF  ?= $(FGU_ROOT)/build/signoff/fgu
HANDOFF_DIR      := $(FGU_ROOT)/build/handoff
HANDOFF_VIEWS    := $(FGU_ROOT)/handoff
# Collect a sign-off run of another layout, marked as such in the summary
HANDOFF_ALLOW_OTHER_SIGNOFF ?= 0
# One layout-tool session a job, each on one thread
HANDOFF_JOBS     ?= 3
HANDOFF_THREADS  ?= 1
# The views are read back with OpenROAD, named in tools/tools.mk
HANDOFF_CHECK_EXE ?= $(STA_EXE)

HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift capture
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_ODB      := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_NLDM     := $(FLOW_PLATFORM)/lib/NLDM
HANDOFF_TECH_LEF := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef

# A corner's Liberty: the cells of each VT that the design uses, the SLVT
# buffers of the clock trees, then the SRAMs (typical views only)
handoff_libs = $(foreach vt,$(FLOW_VT),$(addprefix $(HANDOFF_NLDM)/asap7sc7p5t_, \
                 AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                 OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
                 SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
               $(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz \
               $(foreach memory,$(FLOW_MEMORIES),$(HANDOFF_NLDM)/$(memory).lib)

HANDOFF_LIBS     := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/fgu_$(corner).lib)
HANDOFF_TEST_MODES := shift capture
HANDOFF_MODE_LIBS := $(foreach mode,$(HANDOFF_TEST_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                       $(HANDOFF_DIR)/lib/fgu_$(mode)_$(corner).lib))
HANDOFF_SPEFS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/fgu_$(corner).spef)
HANDOFF_CLOCKS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/reports/clock_$(corner).rpt)
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/fgu_$(mode).sdc)
HANDOFF_LEF      := $(HANDOFF_DIR)/lef/fgu.lef
HANDOFF_LAYOUT   := $(HANDOFF_LEF) $(HANDOFF_DIR)/netlist/fgu_lvs.v $(HANDOFF_DIR)/netlist/fgu_sim.v \
                    $(HANDOFF_DIR)/reports/pins.txt $(HANDOFF_DIR)/reports/straps.txt
HANDOFF_COPIES   := $(HANDOFF_DIR)/layout/fgu.gds $(HANDOFF_DIR)/layout/fgu.def
HANDOFF_BUILT    := $(HANDOFF_LIBS) $(HANDOFF_MODE_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_CLOCKS) $(HANDOFF_SDCS) $(HANDOFF_LAYOUT) \
                    $(HANDOFF_COPIES) $(HANDOFF_DIR)/reports/scan_chains.txt \
                    $(HANDOFF_DIR)/signoff/summary.txt $(HANDOFF_DIR)/signoff/occ_sim.txt

# The layout tool runs each session from the project's root, the constraints'
# paths being relative to it
HANDOFF_PNR = cd $(FGU_ROOT) && env FGU_ROOT=$(FGU_ROOT) PLATFORM_DIR=$(FLOW_PLATFORM) \
              HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SOURCE="$$(cat $(HANDOFF_WORK)/source.txt)"
HANDOFF_RUN  = $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit
# Drop the writing tool's own stamp line from a committed view; the header
# names the generator script, and the tool's version is kept with the tools
HANDOFF_UNSTAMP = sed -i '/generated-by: /d'

.PHONY: handoff handoff-build handoff-models handoff-models-build handoff-views handoff-check handoff-check-cases handoff-clean

handoff:
	@test -f $(HANDOFF_ODB) || { echo "handoff: no final layout at $(HANDOFF_ODB); run 'make final' or set HANDOFF_RESULTS"; exit 1; }
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-build; \
	  echo "handoff: built in $(HANDOFF_DIR) in $$(( $$(date +%s) - start )) s"

handoff-build: $(HANDOFF_DIR)/MANIFEST

handoff-models:
	@test -f $(HANDOFF_ODB) || { echo "handoff: no final layout at $(HANDOFF_ODB); run 'make final' or set HANDOFF_RESULTS"; exit 1; }
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-models-build

handoff-models-build: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_MODE_LIBS) $(HANDOFF_SDCS) $(HANDOFF_SPEFS)

# The layout is only read, never made here: no rule below names a file of
# the flow's results as a prerequisite, since the flow's own rules would then
# rebuild the layout. Everything hangs on this stamp instead, which names the
# source layout (its path from the project's root where it lies inside, and
# the start of its database's checksum) and changes only with the database.
$(HANDOFF_WORK)/source.txt: FORCE
	@mkdir -p $(@D)
	@{ printf '%s (6_final.odb sha256 ' '$(patsubst $(FGU_ROOT)/%,%,$(HANDOFF_RESULTS))'; \
	   sha256sum $(HANDOFF_ODB) | cut -c1-16 | tr -d '\n'; echo ')'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: source $$(cat $@)"; fi

# Each mode's SDC flattened, without set_driving_cell, for the models
$(HANDOFF_WORK)/%_nodrive.sdc: $(FLOW_SDC_FILES) $(FGU_ROOT)/scripts/handoff_sdc.py
	@mkdir -p $(@D)
	python3 $(FGU_ROOT)/scripts/handoff_sdc.py --root $(FGU_ROOT) --sdc constraints/fgu_$*.sdc \
	  --drop set_driving_cell --out $@

# One session a corner: its SPEF, its Liberty model and its clock insertion
$(HANDOFF_DIR)/lib/fgu_%.lib $(HANDOFF_DIR)/spef/fgu_%.spef $(HANDOFF_DIR)/reports/clock_%.rpt: \
    $(HANDOFF_WORK)/func_nodrive.sdc $(HANDOFF_WORK)/source.txt \
    $(FGU_ROOT)/flow/handoff_corner.tcl $(FGU_ROOT)/flow/handoff_model.tcl $(FGU_ROOT)/flow/layer_rc.tcl
	@mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/reports
	@echo "handoff: corner $* (log $(HANDOFF_WORK)/corner_$*.log)"
	@$(HANDOFF_PNR) HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" \
	  HANDOFF_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules HANDOFF_SDC=$(HANDOFF_WORK)/func_nodrive.sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/fgu_$*.spef HANDOFF_LIB=$(HANDOFF_DIR)/lib/fgu_$*.lib \
	  HANDOFF_CLOCKS=$(HANDOFF_DIR)/reports/clock_$*.rpt \
	  $(HANDOFF_RUN) $(FGU_ROOT)/flow/handoff_corner.tcl > $(HANDOFF_WORK)/corner_$*.log 2>&1 \
	  || { grep -i -m5 "error" $(HANDOFF_WORK)/corner_$*.log; echo "handoff: corner $* failed"; exit 1; }
	@test -s $(HANDOFF_DIR)/lib/fgu_$*.lib && test -s $(HANDOFF_DIR)/spef/fgu_$*.spef
	@$(HANDOFF_UNSTAMP) $(HANDOFF_DIR)/lib/fgu_$*.lib

# One session a test mode and corner: its Liberty model, on the corner's SPEF
define handoff_mode_model
$(HANDOFF_DIR)/lib/fgu_$(1)_$(2).lib: $(HANDOFF_DIR)/spef/fgu_$(2).spef $(HANDOFF_WORK)/$(1)_nodrive.sdc \
    $(HANDOFF_WORK)/source.txt $(FGU_ROOT)/flow/handoff_mode.tcl $(FGU_ROOT)/flow/handoff_model.tcl \
    $(FGU_ROOT)/flow/layer_rc.tcl
	@echo "handoff: $(1) model at $(2) (log $(HANDOFF_WORK)/$(1)_$(2).log)"
	@$$(HANDOFF_PNR) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_LIBS="$$(call handoff_libs,$(2))" \
	  HANDOFF_SDC=$(HANDOFF_WORK)/$(1)_nodrive.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/spef/fgu_$(2).spef \
	  HANDOFF_LIB=$$@ $$(HANDOFF_RUN) $(FGU_ROOT)/flow/handoff_mode.tcl > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 \
	  || { grep -i -m5 "error" $(HANDOFF_WORK)/$(1)_$(2).log; echo "handoff: $(1) model at $(2) failed"; exit 1; }
	@test -s $$@
	@$$(HANDOFF_UNSTAMP) $$@
endef
$(foreach mode,$(HANDOFF_TEST_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_mode_model,$(mode),$(corner)))))

# One session a mode, on the slow corner's parasitics: the SDC standing alone
$(HANDOFF_DIR)/sdc/fgu_%.sdc: $(HANDOFF_DIR)/spef/fgu_SS.spef $(FLOW_SDC_FILES) /opt/signoff/sdc.tcl \
    $(FGU_ROOT)/flow/handoff_sdc.tcl
	@mkdir -p $(@D)
	@echo "handoff: mode $* (log $(HANDOFF_WORK)/sdc_$*.log)"
	@$(HANDOFF_PNR) HANDOFF_MODE=$* HANDOFF_LIBS="$(call handoff_libs,SS)" \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/spef/fgu_SS.spef HANDOFF_SDC_OUT=$@ \
	  $(HANDOFF_RUN) $(FGU_ROOT)/flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { grep -i -m5 "error" $(HANDOFF_WORK)/sdc_$*.log; echo "handoff: mode $* failed"; exit 1; }
	@if grep -n -E '^\s*(source|read_sdc)\s' $@; then echo "handoff: $@ reads other files"; rm $@; exit 1; fi
	@$(HANDOFF_UNSTAMP) $@

# The layout session: netlists, straps, pins and the LEF abstract, which is
# then finished (M8 and M9 left to the straps) and checked against the layout
$(HANDOFF_LAYOUT) &: $(HANDOFF_WORK)/source.txt $(FGU_ROOT)/flow/handoff_layout.tcl \
    $(FGU_ROOT)/scripts/handoff_lef.py
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/reports
	@echo "handoff: layout views (log $(HANDOFF_WORK)/layout.log)"
	@$(HANDOFF_PNR) HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_LEF_RAW=$(HANDOFF_WORK)/fgu_abstract.lef \
	  HANDOFF_STRAPS=$(HANDOFF_DIR)/reports/straps.txt HANDOFF_PINS=$(HANDOFF_DIR)/reports/pins.txt \
	  $(HANDOFF_RUN) $(FGU_ROOT)/flow/handoff_layout.tcl > $(HANDOFF_WORK)/layout.log 2>&1 \
	  || { grep -i -m5 "error\|FAIL" $(HANDOFF_WORK)/layout.log; echo "handoff: layout session failed"; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/layout.log | grep -v "physical-only"
	@python3 $(FGU_ROOT)/scripts/handoff_lef.py --raw $(HANDOFF_WORK)/fgu_abstract.lef \
	  --pins $(HANDOFF_DIR)/reports/pins.txt --straps $(HANDOFF_DIR)/reports/straps.txt \
	  --source "$$(cat $(HANDOFF_WORK)/source.txt)" --out $(HANDOFF_LEF)
	@$(HANDOFF_UNSTAMP) $(HANDOFF_LEF)

# The layout itself, copied from the flow's results
$(HANDOFF_DIR)/layout/fgu.%: $(HANDOFF_WORK)/source.txt
	@mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.$* $@

# The GDS can change while the database does not (the stream-out's dates,
# or their fix), so its copy also follows a stamp of the GDS's own checksum
$(HANDOFF_WORK)/gds.txt: FORCE
	@mkdir -p $(@D)
	@test -s $(HANDOFF_RESULTS)/6_final.gds || { echo "handoff: no GDS at $(HANDOFF_RESULTS)/6_final.gds"; exit 1; }
	@sha256sum $(HANDOFF_RESULTS)/6_final.gds | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: GDS sha256 $$(cat $@)"; fi

$(HANDOFF_DIR)/layout/fgu.gds: $(HANDOFF_WORK)/gds.txt

# The scan chains as traced in the simulation netlist: length, inversion, domain
$(HANDOFF_DIR)/reports/scan_chains.txt: $(HANDOFF_DIR)/netlist/fgu_sim.v $(FGU_ROOT)/tests/scan/scan_chains.py
	@python3 $(FGU_ROOT)/tests/scan/scan_chains.py trace $< --out $@.new
	@{ echo "# index length parity domain head tail: scan chains traced in netlist/fgu_sim.v by tests/scan/scan_chains.py"; \
	   echo "# parity 1: scan_out is the complement of the bit shifted in at scan_in"; cat $@.new; } > $@ && rm $@.new

# The sign-off run's reports; checked at every build, since the run lives elsewhere
$(HANDOFF_DIR)/signoff/summary.txt: $(FGU_ROOT)/scripts/handoff_signoff.py FORCE
	@mkdir -p $(@D)
	@python3 $(FGU_ROOT)/scripts/handoff_signoff.py --signoff $(HANDOFF_SIGNOFF) --out $(@D) \
	  --def $(HANDOFF_RESULTS)/6_final.def --limits $(FGU_ROOT)/signoff/fgu.limits.toml \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" \
	  $(if $(filter 1,$(HANDOFF_ALLOW_OTHER_SIGNOFF)),--allow-other-layout)

# The clock controller simulation's summary
$(HANDOFF_DIR)/signoff/occ_sim.txt: FORCE
	@mkdir -p $(@D)
	@cd $(FGU_ROOT) && $(MAKE) --no-print-directory occ-sim > $@.log 2>&1 \
	  || { cat $@.log; echo "handoff: the controller simulation failed"; exit 1; }
	@{ echo "# make occ-sim (tests/occ/run.sh), summary lines"; \
	   grep -E "^(fast clock|functional|period|PASS|FAIL|occ:)" $@.log; } > $@ && rm $@.log
	@tail -1 $@

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_BUILT) FORCE
	@python3 $(FGU_ROOT)/scripts/handoff_manifest.py --dir $(HANDOFF_DIR) \
	  --source "$$(cat $(HANDOFF_WORK)/source.txt)" --signoff $(HANDOFF_SIGNOFF) --root $(FGU_ROOT)

# Read the views back in OpenROAD; HANDOFF_CHECK_LEF and HANDOFF_CHECK_LIBS
# point the check at other copies
HANDOFF_CHECK_LEF  ?= $(HANDOFF_LEF)
HANDOFF_CHECK_LIBS ?= $(HANDOFF_LIBS) $(HANDOFF_MODE_LIBS)
handoff-check:
	@test -f $(HANDOFF_CHECK_LEF) || { echo "handoff-check: no $(HANDOFF_CHECK_LEF); run make handoff first"; exit 1; }
	@test -n "$(HANDOFF_CHECK_EXE)" || { echo "handoff-check: tools/tools.mk names no STA_EXE (OpenROAD, to read the views back)"; exit 1; }
	@cd $(HANDOFF_WORK) && HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_CHECK_LEF=$(HANDOFF_CHECK_LEF) \
	  HANDOFF_CHECK_LIBS="$(HANDOFF_CHECK_LIBS)" $(HANDOFF_CHECK_EXE) -no_splash -no_init -threads 1 \
	  -exit $(FGU_ROOT)/flow/handoff_check.tcl > $(HANDOFF_WORK)/check.log 2>&1; status=$$?; \
	  grep -E "^handoff-check:|ERROR" $(HANDOFF_WORK)/check.log; exit $$status

# The check must fail on a LEF with a broken pin shape and no END of the
# macro, and on a Liberty model cut short
handoff-check-cases:
	@test -f $(HANDOFF_LEF) -a -f $(HANDOFF_DIR)/lib/fgu_SS.lib || { echo "handoff-check-cases: run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/cases
	@awk '/^END fgu$$/ {next} /^ *RECT / && !done {sub(/ [0-9.]+ [0-9.]+ ;/, " ;"); done = 1} {print}' \
	  $(HANDOFF_LEF) > $(HANDOFF_WORK)/cases/fgu_damaged.lef
	@head -n -300 $(HANDOFF_DIR)/lib/fgu_SS.lib > $(HANDOFF_WORK)/cases/fgu_SS_damaged.lib
	@for case in lef lib; do \
	  if [ $$case = lef ]; then set -- HANDOFF_CHECK_LEF=$(HANDOFF_WORK)/cases/fgu_damaged.lef HANDOFF_CHECK_LIBS=$(HANDOFF_DIR)/lib/fgu_SS.lib; \
	  else set -- HANDOFF_CHECK_LEF=$(HANDOFF_LEF) HANDOFF_CHECK_LIBS=$(HANDOFF_WORK)/cases/fgu_SS_damaged.lib; fi; \
	  if $(MAKE) --no-print-directory handoff-check "$$@"; then \
	    echo "handoff-check-cases: the damaged $$case passed the check"; exit 1; fi; \
	  echo "handoff-check-cases: the damaged $$case failed the check as it must"; \
	done

# Copy the small views into handoff/ to be committed: only on purpose, and
# before sign-off, whose rebuilt check compares them with fresh ones
handoff-views: handoff-models
	@$(MAKE) --no-print-directory handoff-check
	@mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_MODE_LIBS) $(HANDOFF_SDCS) $(HANDOFF_VIEWS)/
	@grep -h -m1 "written by" $(addprefix $(HANDOFF_VIEWS)/,fgu.lef $(notdir $(HANDOFF_LIBS) $(HANDOFF_MODE_LIBS) $(HANDOFF_SDCS)))

handoff-clean:
	rm -rf $(HANDOFF_DIR)
