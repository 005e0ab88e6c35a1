# ==============================================================================
# checks.mk
# Netlist checks and the abstract LEF check
# ==============================================================================

CHECKS_BUILD   ?= build/checks
CHECKS_FINAL   ?= build/flow/results/6_final.v
CHECKS_DB      ?= build/flow/3_3_place.odb
CHECKS_PLACED   = $(CHECKS_BUILD)/$(basename $(notdir $(CHECKS_DB))).v
CHECKS_NETLIST ?= $(if $(wildcard $(CHECKS_FINAL)),$(CHECKS_FINAL),$(CHECKS_PLACED))
CHECKS_CHAINS  ?= build/flow/scan_chains.txt
CHECKS_DESIGN  ?= design.json

# Faults for the seen-to-fail runs: chain and flop position, and output port
CHECKS_FAULT_CHAIN ?= 3
CHECKS_FAULT_FLOP  ?= 500
CHECKS_FAULT_PORT  ?= s_axil_rdata[0]
CHECKS_FAULT_GROUP ?= s_axil_read

.PHONY: checks-netlist scan-sim xcheck xcheck-rtl scan-sim-fault xcheck-fault lef-check lef-check-cases

# ------------------------------------------------------------------------------
# Netlist of the placed database
# ------------------------------------------------------------------------------
# The checks never start the flow. The database is compared by age in the
# recipe rather than named as a prerequisite, because flow.mk has a rule for it
# that would rebuild it from the RTL. A missing netlist fails in the scripts.
checks-netlist:
	@if [ "$(CHECKS_NETLIST)" = "$(CHECKS_PLACED)" ]; then \
	    test -f $(CHECKS_DB) || { echo "FAIL checks: missing $(CHECKS_DB)"; exit 1; }; \
	    if [ ! -f $(CHECKS_PLACED) ] || [ $(CHECKS_DB) -nt $(CHECKS_PLACED) ] || \
	       [ scripts/scan/placed_netlist.tcl -nt $(CHECKS_PLACED) ]; then \
	        mkdir -p $(dir $(CHECKS_PLACED)); \
	        CHECKS_DB=$(CHECKS_DB) CHECKS_NETLIST=$(CHECKS_PLACED) \
	            openroad -no_init -exit -threads 1 scripts/scan/placed_netlist.tcl || exit 1; \
	    fi; \
	fi

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
scan-sim: checks-netlist
	python3 scripts/scan/scan_sim.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_CHAINS) \
	    --design $(CHECKS_DESIGN) --build $(CHECKS_BUILD)/scan

# ------------------------------------------------------------------------------
# Unknown outputs after reset
# ------------------------------------------------------------------------------
xcheck: checks-netlist
	python3 scripts/xcheck/xcheck.py --netlist $(CHECKS_NETLIST) --design $(CHECKS_DESIGN) \
	    --build $(CHECKS_BUILD)/xcheck

xcheck-rtl:
	python3 scripts/xcheck/xcheck.py --rtl --design $(CHECKS_DESIGN) --build $(CHECKS_BUILD)/xcheck_rtl

# ------------------------------------------------------------------------------
# Seen to fail
# ------------------------------------------------------------------------------
# Each target passes only when the check fails on its bad input, and on the
# chain or port group that was spoiled.
CHECKS_FAULT = $(CHECKS_BUILD)/fault

scan-sim-fault: checks-netlist
	@mkdir -p $(CHECKS_FAULT)
	awk '!($$1 == $(CHECKS_FAULT_CHAIN) && !dropped++)' $(CHECKS_CHAINS) > $(CHECKS_FAULT)/chains_short.txt
	python3 scripts/scan/scan_sim.py --netlist $(CHECKS_NETLIST) --chains $(CHECKS_FAULT)/chains_short.txt \
	    --design $(CHECKS_DESIGN) --build $(CHECKS_FAULT)/scan_length > $(CHECKS_FAULT)/scan_length.txt; \
	status=$$?; cat $(CHECKS_FAULT)/scan_length.txt; \
	test $$status -ne 0 && grep -q "^FAIL chain $(CHECKS_FAULT_CHAIN):" $(CHECKS_FAULT)/scan_length.txt
	python3 scripts/scan/netlist_fault.py --netlist $(CHECKS_NETLIST) --out $(CHECKS_FAULT)/scan_input_tied.v \
	    --instance '$(shell awk '$$1 == $(CHECKS_FAULT_CHAIN) && ++n == $(CHECKS_FAULT_FLOP) { print $$2 }' $(CHECKS_CHAINS))' \
	    --pin SCD --value 0
	python3 scripts/scan/scan_sim.py --netlist $(CHECKS_FAULT)/scan_input_tied.v --chains $(CHECKS_CHAINS) \
	    --design $(CHECKS_DESIGN) --build $(CHECKS_FAULT)/scan_tied > $(CHECKS_FAULT)/scan_tied.txt; \
	status=$$?; cat $(CHECKS_FAULT)/scan_tied.txt; \
	test $$status -ne 0 && grep -q "^FAIL chain $(CHECKS_FAULT_CHAIN):" $(CHECKS_FAULT)/scan_tied.txt

xcheck-fault: checks-netlist
	@mkdir -p $(CHECKS_FAULT)
	python3 scripts/scan/netlist_fault.py --netlist $(CHECKS_NETLIST) --out $(CHECKS_FAULT)/reset_tied.v \
	    --port '$(CHECKS_FAULT_PORT)' --pin RESET_B --value 1
	python3 scripts/xcheck/xcheck.py --netlist $(CHECKS_FAULT)/reset_tied.v --design $(CHECKS_DESIGN) \
	    --build $(CHECKS_FAULT)/xcheck > $(CHECKS_FAULT)/xcheck.txt; \
	status=$$?; cat $(CHECKS_FAULT)/xcheck.txt; \
	test $$status -ne 0 && grep -q "^FAIL $(CHECKS_FAULT_GROUP):" $(CHECKS_FAULT)/xcheck.txt

# ------------------------------------------------------------------------------
# Abstract LEF against the final database
# ------------------------------------------------------------------------------
LEF_CHECK_LEF   ?= build/handoff/mannar_dif.lef
LEF_CHECK_DB    ?= $(FLOW_RESULTS)/6_final.odb
LEF_CHECK_BUILD ?= $(CHECKS_BUILD)/lef_check

# Case, the item it must fail and a word of that FAIL line
LEF_CHECK_CASES  = pin_moved:pin_shapes:clk_a pin_renamed:pin_set:clk_bb obs_gap:obs_cover_Metal3:open

lef-check:
	LEF_FILE=$(LEF_CHECK_LEF) HANDOFF_DB=$(LEF_CHECK_DB) openroad -no_init -exit -threads 2 scripts/handoff/check_lef.tcl

# Each case spoils a copy of the LEF and passes only when the check fails on
# the case's own item.
lef-check-cases:
	@mkdir -p $(LEF_CHECK_BUILD)
	@for case in $(LEF_CHECK_CASES); do \
	    name=$${case%%:*}; rest=$${case#*:}; item=$${rest%%:*}; word=$${rest#*:}; \
	    log=$(LEF_CHECK_BUILD)/$$name.log; \
	    awk -f tests/cases/lef_check/$$name.awk $(LEF_CHECK_LEF) > $(LEF_CHECK_BUILD)/$$name.lef \
	        || { echo "FAIL lef-check-cases: $$name does not apply to $(LEF_CHECK_LEF)"; exit 1; }; \
	    LEF_FILE=$(LEF_CHECK_BUILD)/$$name.lef HANDOFF_DB=$(LEF_CHECK_DB) \
	        openroad -no_init -exit -threads 2 scripts/handoff/check_lef.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep "^FAIL" $$log; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL $$item:.*$$word" $$log; then \
	        echo "PASS lef-check-cases: $$name fails on $$item"; \
	    else \
	        echo "FAIL lef-check-cases: $$name does not fail on $$item, see $$log"; exit 1; \
	    fi; \
	done
