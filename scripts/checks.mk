# ==============================================================================
# checks.mk
# Own checks, reports and hand-off checks
# ==============================================================================

CHECKS_BUILD   ?= build/checks
CHECKS_FINAL   ?= build/flow/results/6_final.v
CHECKS_DB      ?= build/flow/3_4_place.odb
CHECKS_PLACED   = $(CHECKS_BUILD)/$(basename $(notdir $(CHECKS_DB))).v
CHECKS_NETLIST ?= $(if $(wildcard $(CHECKS_FINAL)),$(CHECKS_FINAL),$(CHECKS_PLACED))
CHECKS_CHAINS  ?= build/flow/scan_chains.txt
CHECKS_DESIGN  ?= design.json

# Faults for the seen-to-fail runs: chain and flop position, and output port
CHECKS_FAULT_CHAIN ?= 3
CHECKS_FAULT_FLOP  ?= 500
CHECKS_FAULT_PORT  ?= s_axil_rdata[0]
CHECKS_FAULT_GROUP ?= s_axil_read

.PHONY: checks-netlist scan-sim xcheck xcheck-rtl scan-sim-fault xcheck-fault unit-size lef-check lef-check-cases \
        lef-pin-check lef-pin-check-cases east-hold east-hold-fault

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
# Planned size by unit
# ------------------------------------------------------------------------------
# Unit syntheses of the RTL, summed against the flat synthesis of the sign-off
SIZE_BUILD     ?= build/size
SIZE_REFERENCE ?= build/signoff/mannar_dif/report.json

unit-size:
	python3 scripts/size/unit_size.py --design $(CHECKS_DESIGN) --reference $(SIZE_REFERENCE) \
	    --build $(SIZE_BUILD)

# ------------------------------------------------------------------------------
# Hold at the east outputs
# ------------------------------------------------------------------------------
# Read from the sign-off's own timing tables at the fast corner
EAST_HOLD_SIGNOFF ?= build/signoff/mannar_dif

east-hold:
	python3 scripts/timing/east_hold.py --signoff $(EAST_HOLD_SIGNOFF)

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
# Reset-domain crossings of the RTL
# ------------------------------------------------------------------------------
RESET_CHECK_BUILD ?= $(CHECKS_BUILD)/reset_check
RESET_CHECK_CASES  = $(sort $(wildcard tests/cases/reset_check/*.patch))

.PHONY: reset-check reset-check-fault

reset-check:
	python3 scripts/reset_check/reset_check.py --design $(CHECKS_DESIGN) --build $(RESET_CHECK_BUILD)/rtl

# Each patch spoils a copy of rtl/. The target passes only when the check fails
# on every copy and prints each line of the case's .expected file.
reset-check-fault:
	@test -n "$(RESET_CHECK_CASES)" || { echo "FAIL reset-check-fault: no case in tests/cases/reset_check"; exit 1; }
	@for case in $(RESET_CHECK_CASES); do \
	    name=$$(basename $$case .patch); expected=$${case%.patch}.expected; \
	    folder=$(RESET_CHECK_BUILD)/$$name; log=$$folder/check.log; \
	    test -s $$expected || { echo "FAIL reset-check-fault: $$name has no $$expected"; exit 1; }; \
	    rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	    patch -p1 -s --no-backup-if-mismatch -d $$folder < $$case \
	        || { echo "FAIL reset-check-fault: $$name does not apply"; exit 1; }; \
	    python3 scripts/reset_check/reset_check.py --design $(CHECKS_DESIGN) --root $$folder --build $$folder \
	        > $$log 2>&1; status=$$?; \
	    grep "^FAIL" $$log; \
	    missing=$$(grep -vxF -f $$log $$expected); \
	    if [ $$status -eq 1 ] && [ -z "$$missing" ]; then \
	        echo "PASS reset-check-fault: $$name fails with its expected lines"; \
	    else \
	        echo "FAIL reset-check-fault: $$name does not fail as expected, see $$log"; exit 1; \
	    fi; \
	done

# ------------------------------------------------------------------------------
# Abstract LEF against the final database
# ------------------------------------------------------------------------------
LEF_CHECK_LEF   ?= build/handoff/mannar_dif.lef
LEF_CHECK_DB    ?= $(FLOW_RESULTS)/6_final.odb
LEF_CHECK_BUILD ?= $(CHECKS_BUILD)/lef_check

# Case, the item it must fail and a word of that FAIL line
LEF_CHECK_CASES  = pin_moved:pin_shapes:clk_a pin_renamed:pin_set:clk_bb obs_gap:obs_cover_Metal3:open \
                   gate_changed:antenna_gate:test_mode metal_dropped:antenna_metal:irq \
                   gate_on_output:antenna_gate:vid_valid diode_dropped:antenna_diff:scan_en \
                   cut_moved:antenna_cut:clk_fwd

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

# ------------------------------------------------------------------------------
# Abstract LEF against release 1.3's pins and antenna figures
# ------------------------------------------------------------------------------
# Pins must equal the record. Gate and diffusion area may grow, partial metal
# and cut area may shrink, on every pin and layer.
LEF_PIN_LEF   ?= build/handoff/mannar_dif.lef
LEF_PIN_BUILD ?= $(CHECKS_BUILD)/lef_pins

# Case, the item it must fail alone and a word of that FAIL line
LEF_PIN_CASES  = lef_check/pin_moved:pin\ clk_a:Metal3 pins/metal_grown:antenna\ vid_valid:Metal3 \
                 pins/gate_shrunk:antenna\ test_mode:gate

lef-pin-check:
	@mkdir -p $(LEF_PIN_BUILD)
	@python3 scripts/pins/lef_pins.py check --lef $(LEF_PIN_LEF) --pins $(PIN_RECORD) --antenna $(PIN_ANTENNA) \
	    > $(LEF_PIN_BUILD)/check.log 2>&1; \
	 status=$$?; grep -hE "^(FAIL|PASS [a-z_]+:|LEF PINS)" $(LEF_PIN_BUILD)/check.log; exit $$status

lef-pin-check-cases:
	@mkdir -p $(LEF_PIN_BUILD)
	@for case in $(LEF_PIN_CASES); do \
	    file=$${case%%:*}; rest=$${case#*:}; item=$${rest%%:*}; word=$${rest#*:}; \
	    name=$$(basename $$file); log=$(LEF_PIN_BUILD)/$$name.log; \
	    awk -f tests/cases/$$file.awk $(LEF_PIN_LEF) > $(LEF_PIN_BUILD)/$$name.lef \
	        || { echo "FAIL lef-pin-check-cases: $$name does not apply to $(LEF_PIN_LEF)"; exit 1; }; \
	    python3 scripts/pins/lef_pins.py check --lef $(LEF_PIN_BUILD)/$$name.lef --pins $(PIN_RECORD) \
	        --antenna $(PIN_ANTENNA) > $$log 2>&1; \
	    status=$$?; grep -h "^FAIL" $$log; \
	    if [ $$status -ne 0 ] && [ $$(grep -c "^FAIL" $$log) -eq 1 ] && grep -q "^FAIL $$item:.*$$word" $$log; then \
	        echo "PASS lef-pin-check-cases: $$name fails on $$item alone"; \
	    else \
	        echo "FAIL lef-pin-check-cases: $$name does not fail on $$item alone, see $$log"; exit 1; \
	    fi; \
	done

# ------------------------------------------------------------------------------
# Clock-switch test document
# ------------------------------------------------------------------------------
# The bench and gatesim logs may come from different sign-off folders. The run
# label has no default, so that a document never names the wrong run.
SWITCH_SIGNOFF ?= build/signoff/mannar_dif
SWITCH_GATESIM ?= $(SWITCH_SIGNOFF)
SWITCH_PULSE   ?= $(FLOW_BUILD)/pulse.log
SWITCH_DOC     ?= doc/switch_test.rst
SWITCH_CASES   := tests/cases/switch_report

.PHONY: switch-report switch-report-fault

switch-report:
	$(if $(SWITCH_RUN),,$(error SWITCH_RUN is not set, for example make switch-report SWITCH_RUN=016))
	python3 scripts/switch/switch_report.py --run $(SWITCH_RUN) --bench $(SWITCH_SIGNOFF) \
	    --gatesim $(SWITCH_GATESIM) --pulse $(SWITCH_PULSE) --out $(SWITCH_DOC)

# Passes only when each bad bench log is refused with its own message
switch-report-fault:
	@mkdir -p $(CHECKS_FAULT)
	@for fault in missing_line unparsed count; do \
	    case $$fault in \
	        missing_line) expected="no SWITCH line for switch 7$$" ;; \
	        unparsed)     expected="unparsed line: SWITCH 7 " ;; \
	        count)        expected="18 switches, expected 20" ;; \
	    esac; \
	    python3 scripts/switch/switch_report.py --run $$fault --signoff $(SWITCH_CASES)/$$fault \
	        --pulse $(SWITCH_PULSE) --out $(CHECKS_FAULT)/switch_test.rst > $(CHECKS_FAULT)/switch_$$fault.txt 2>&1; \
	    status=$$?; cat $(CHECKS_FAULT)/switch_$$fault.txt; \
	    if [ $$status -eq 0 ] || ! grep -q "$$expected" $(CHECKS_FAULT)/switch_$$fault.txt; then \
	        echo "FAIL switch-report-fault: $$fault was not refused as expected"; exit 1; \
	    fi; \
	done

# ------------------------------------------------------------------------------
# Layout picture of the final database
# ------------------------------------------------------------------------------
# The database is not a prerequisite, so that the picture never starts the
# flow. Qt needs its offscreen platform for the text. A placed database has no
# routing to draw, so give it with an empty PICTURE_DENSITY.
.PHONY: picture

PICTURE_DB      ?= $(FLOW_RESULTS)/6_final.odb
PICTURE_BUILD   ?= build/picture
PICTURE_PNG     ?= doc/figures/layout.png
PICTURE_DENSITY ?= doc/figures/layout_density.png

picture:
	@test -f "$(PICTURE_DB)" || { echo "FAIL picture: missing database $(PICTURE_DB)"; exit 1; }
	openroad -no_init -no_splash -python -exit -threads 2 scripts/picture/layout_summary.py \
	    $(PICTURE_DB) $(PICTURE_BUILD)/layout.json
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/picture/layout_png.py \
	    -rd summary_path=$(PICTURE_BUILD)/layout.json -rd png_path=$(PICTURE_PNG) \
	    $(if $(PICTURE_DENSITY),-rd density_path=$(PICTURE_DENSITY))

# ------------------------------------------------------------------------------
# East window of the timing views
# ------------------------------------------------------------------------------
# The table goes into the integration notes by an include directive.
EAST_WINDOW_VIEWS  ?= build/handoff
EAST_WINDOW_LOAD   ?= 0.020
EAST_WINDOW_LIMITS ?= signoff/mannar_dif.limits.toml
EAST_WINDOW_DOC    ?= doc/east_window.rst.inc
EAST_WINDOW_BUILD  ?= $(CHECKS_BUILD)/east_window
EAST_WINDOW_CASES  := tests/cases/east_window

.PHONY: east-window east-window-fault

east-window:
	python3 scripts/handoff/east_window.py --views $(EAST_WINDOW_VIEWS) --load $(EAST_WINDOW_LOAD) \
	    --limits $(EAST_WINDOW_LIMITS) --out $(EAST_WINDOW_DOC)

# Each case spoils one view in a copy of the views and passes only when the
# check fails with the case's own message.
east-window-fault:
	@for fault in no_clk_fwd_arc late_vid unparsed; do \
	    case $$fault in \
	        no_clk_fwd_arc) view=cellular_slow; expected="clk_fwd has no combinational arc from clk_a" ;; \
	        late_vid)       view=cellular_slow; expected="FAIL cellular slow: vid_user[1] rise settles" ;; \
	        unparsed)       view=general_typ;   expected="'edge' after the value of timing_type" ;; \
	    esac; \
	    views=$(EAST_WINDOW_BUILD)/$$fault; log=$$views/east_window.log; \
	    rm -rf $$views; mkdir -p $$views; \
	    cp $(EAST_WINDOW_VIEWS)/mannar_dif_*_*.lib $$views/ || exit 1; \
	    sed -f $(EAST_WINDOW_CASES)/$$fault.sed $(EAST_WINDOW_VIEWS)/mannar_dif_$$view.lib \
	        > $$views/mannar_dif_$$view.lib; \
	    if cmp -s $(EAST_WINDOW_VIEWS)/mannar_dif_$$view.lib $$views/mannar_dif_$$view.lib; then \
	        echo "FAIL east-window-fault: $$fault does not apply to mannar_dif_$$view.lib"; exit 1; \
	    fi; \
	    python3 scripts/handoff/east_window.py --views $$views --load $(EAST_WINDOW_LOAD) \
	        --limits $(EAST_WINDOW_LIMITS) --out $$views/east_window.rst.inc > $$log 2>&1; \
	    status=$$?; \
	    grep "^FAIL" $$log; \
	    if [ $$status -ne 0 ] && grep -qF "$$expected" $$log; then \
	        echo "PASS east-window-fault: $$fault refused"; \
	    else \
	        echo "FAIL east-window-fault: $$fault was not refused as expected, see $$log"; exit 1; \
	    fi; \
	done

# The general mode's table without the hold row of vid_user[1]
east-hold-fault:
	@rm -rf $(CHECKS_FAULT)/east_hold
	@for mode in cellular general; do \
	    for table in $(EAST_HOLD_SIGNOFF)/timing/$$mode/fast_*/sta.tsv; do \
	        corner=$$(basename $$(dirname $$table)); mkdir -p $(CHECKS_FAULT)/east_hold/timing/$$mode/$$corner; \
	        if [ $$mode = general ]; then sed -f tests/cases/east_hold/missing_port.sed $$table; else cat $$table; fi \
	            > $(CHECKS_FAULT)/east_hold/timing/$$mode/$$corner/sta.tsv; \
	    done; \
	done
	@python3 scripts/timing/east_hold.py --signoff $(CHECKS_FAULT)/east_hold > $(CHECKS_FAULT)/east_hold.txt; \
	status=$$?; grep "^FAIL" $(CHECKS_FAULT)/east_hold.txt; \
	test $$status -ne 0 && grep -q "^FAIL east_hold: general: no hold figure for vid_user\[1\]" $(CHECKS_FAULT)/east_hold.txt

# ------------------------------------------------------------------------------
# Hand-made faults of the settle term of the host port
# ------------------------------------------------------------------------------
# Each patch of tests/cases/host_port_faults puts one fault into a copy of
# rtl/axil_slave.sv. The target passes only when the bench fails on every one
# of them, since the sign-off's mutant draw put no mutant in that decode
# branch.
HOST_FAULT_CASES = $(sort $(wildcard tests/cases/host_port_faults/*.patch))
HOST_FAULT_BUILD = build/host_port_faults

.PHONY: host-port-faults

host-port-faults:
	@test -n "$(HOST_FAULT_CASES)" || { echo "FAIL host-port-faults: no fault in tests/cases/host_port_faults"; exit 1; }
	@survived=""; \
	for fault in $(HOST_FAULT_CASES); do \
	    name=$$(basename $$fault .patch); folder=$(HOST_FAULT_BUILD)/$$name; \
	    rm -rf $$folder; mkdir -p $$folder/src/rtl; cp rtl/axil_slave.sv $$folder/src/rtl/; \
	    patch -p1 -s --no-backup-if-mismatch -d $$folder/src < $$fault || { echo "FAIL host-port-faults: $$name does not apply"; exit 1; }; \
	    python3 eco/patched_design.py --design design.json --copy $$folder/src --out $$folder/design.json $$fault \
	        > /dev/null || exit 1; \
	    signoff run $(SIGNOFF_CONFIG) -D design_file=$$folder/design.json --only lock,design,bench --out $$folder/signoff -j 4 \
	        > $$folder/signoff.log 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL  bench" $$folder/signoff.log; then \
	        echo "PASS host-port-faults: $$name fails the bench"; \
	    else \
	        echo "FAIL host-port-faults: $$name was not caught, see $$folder/signoff.log"; survived="$$survived $$name"; \
	    fi; \
	done; test -z "$$survived"
