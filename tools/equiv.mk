# Equivalence check

# The placed netlist with scan against the RTL, guided by the stages that
# tools/synth.tcl writes beside the synthesized netlist. Include this after
# flow/flow.mk, whose netlist, stages and library variables it reads.

EQUIV_ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
EQUIV_WORK         ?= $(EQUIV_ROOT)/build/equiv
EQUIV_NETLIST      ?= $(PLACED_NETLIST)
EQUIV_STAGES       ?= $(FLOW_SYNTH)/stages
EQUIV_LIBS         ?= $(FLOW_SYNTH_LIBS)
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_THREADS      ?= 8
EQUIV_BUDGET       ?= 900
# Registers whose input cone gets the fault of equiv-fault. A fault this near
# an output ends in a difference within minutes; one deep in the reader ends
# as no answer when the budget runs out, which fails the check as well.
EQUIV_FAULT_SCOPE  ?= u_egress.u_remap.tx_blk_valid

EQUIV_RUN = python3 $(EQUIV_ROOT)/tools/equiv/run_equiv.py --root $(EQUIV_ROOT) \
            --netlist $(EQUIV_NETLIST) --stages $(EQUIV_STAGES) --libs "$(EQUIV_LIBS)" \
            --scan-outputs "$(EQUIV_SCAN_OUTPUTS)" --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

.PHONY: equiv equiv-fault

# Prove the netlist equal to the RTL; anything but a proof fails
equiv: $(EQUIV_NETLIST)
	@$(EQUIV_RUN) --work $(EQUIV_WORK)

# Check a copy with one AND gate turned into an OR; it must not pass
equiv-fault: $(EQUIV_NETLIST)
	@status=0; $(EQUIV_RUN) --work $(EQUIV_WORK)/fault --fault $(EQUIV_FAULT_SCOPE) || status=$$?; \
	case $$status in \
	  1|2) echo "equiv-fault: the injected fault failed the check (exit $$status) as it must";; \
	  0) echo "equiv-fault: the injected fault passed the check"; exit 1;; \
	  *) echo "equiv-fault: the check did not run on the fault (exit $$status)"; exit 1;; \
	esac
