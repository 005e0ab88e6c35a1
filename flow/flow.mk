# ==============================================================================
# flow.mk
# Synthesis and physical flow targets of mannar_dif
# ==============================================================================

# The detailed router's result depends on its thread count, so the count is
# fixed here rather than taken from the machine.
FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 8
DESIGN_JSON  ?= $(CURDIR)/design.json

FLOW_ORFS     = $(abspath $(FLOW_BUILD))/orfs
FLOW_NETLIST  = $(FLOW_ORFS)/results/ihp-sg13g2/mannar_dif/base/1_2_yosys.v
FLOW_SOURCES  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(DESIGN_JSON) 2>/dev/null)
FLOW_COMMON   = flow/setup.tcl sdc/flow.sdc sdc/mannar_dif.clocks.tcl sdc/mannar_dif.ports.tcl
FLOW_OPENROAD = FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -exit -threads $(FLOW_THREADS)

# A stage logs to build/flow/STAGE.log and shows the log's end when it fails.
define flow_stage
	@mkdir -p $(FLOW_BUILD)
	@echo "flow: $(1)"
	@$(2) > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -n 40 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

.PHONY: synth floorplan place cts repair route eco final flow-report stage-figures flow-ci flow-check floorplan-check-fault feeds feeds-check \
        pin-check pin-check-fault flow-clean

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synth: $(FLOW_BUILD)/results/1_synth.v

$(FLOW_BUILD)/results/1_synth.v: flow/config.mk $(DESIGN_JSON) $(FLOW_SOURCES) sdc/flow.sdc
	$(call flow_stage,1_synth,env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/flow/config.mk DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	    WORK_HOME=$(FLOW_ORFS) NUM_CORES=$(FLOW_THREADS) $(FLOW_NETLIST))
	mkdir -p $(dir $@)
	cp $(FLOW_NETLIST) $@
	@tail -n 4 $(FLOW_ORFS)/reports/ihp-sg13g2/mannar_dif/base/synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan: scan flops, die and SRAMs, pins, power grid
# ------------------------------------------------------------------------------
floorplan: $(FLOW_BUILD)/2_4_pdn.odb

$(FLOW_BUILD)/2_1_scan.odb: $(FLOW_BUILD)/results/1_synth.v flow/scan.tcl $(FLOW_COMMON)
	$(call flow_stage,2_1_scan,SCAN_STEP=replace $(FLOW_OPENROAD) flow/scan.tcl)

$(FLOW_BUILD)/2_2_floorplan.odb: $(FLOW_BUILD)/2_1_scan.odb flow/floorplan.tcl
	$(call flow_stage,2_2_floorplan,$(FLOW_OPENROAD) flow/floorplan.tcl)

# Signal pins come from the record of release 1.3, the release that 1.4
# replaces in place.
PIN_RECORD  ?= doc/releases/1.3.pins
PIN_ANTENNA ?= doc/releases/1.3.antenna
PIN_NETS    ?= doc/releases/1.3.pinnets

$(FLOW_BUILD)/2_3_pins.odb: $(FLOW_BUILD)/2_2_floorplan.odb flow/pins.tcl scripts/pins/record.tcl $(PIN_RECORD) \
                            flow/pin_nets.tcl $(PIN_NETS)
	$(call flow_stage,2_3_pins,PIN_RECORD=$(PIN_RECORD) $(FLOW_OPENROAD) flow/pins.tcl)
	@grep -h "^PINS" $(FLOW_BUILD)/2_3_pins.log

$(FLOW_BUILD)/2_4_pdn.odb: $(FLOW_BUILD)/2_3_pins.odb flow/pdn.tcl
	$(call flow_stage,2_4_pdn,$(FLOW_OPENROAD) flow/pdn.tcl)

# ------------------------------------------------------------------------------
# Placement: global, scan stitching, spare cells, repair and legalization
# ------------------------------------------------------------------------------
place: $(FLOW_BUILD)/3_4_place.odb

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/2_4_pdn.odb flow/place.tcl
	$(call flow_stage,3_1_global,PLACE_STEP=global $(FLOW_OPENROAD) flow/place.tcl)

$(FLOW_BUILD)/3_2_scan.odb: $(FLOW_BUILD)/3_1_global.odb flow/scan.tcl
	$(call flow_stage,3_2_scan,SCAN_STEP=stitch $(FLOW_OPENROAD) flow/scan.tcl)

$(FLOW_BUILD)/3_3_spares.odb: $(FLOW_BUILD)/3_2_scan.odb flow/spares.tcl
	$(call flow_stage,3_3_spares,$(FLOW_OPENROAD) flow/spares.tcl)
	@grep -h "^SPARES [0-9]" $(FLOW_BUILD)/3_3_spares.log

$(FLOW_BUILD)/3_4_place.odb: $(FLOW_BUILD)/3_3_spares.odb flow/place.tcl
	$(call flow_stage,3_4_place,PLACE_STEP=detail $(FLOW_OPENROAD) flow/place.tcl)

# ------------------------------------------------------------------------------
# Clock tree and its measurements
# ------------------------------------------------------------------------------
# The measurements all run, and the target fails when one misses its limit
# or cannot measure.
cts: $(FLOW_BUILD)/4_1_cts.odb
	@FLOW_DB=$< $(FLOW_OPENROAD) scripts/clock/insertion.tcl > $(FLOW_BUILD)/4_1_insertion.log 2>&1; insertion=$$?; \
	 FLOW_DB=$< $(FLOW_OPENROAD) scripts/clock/pulse.tcl > $(FLOW_BUILD)/4_1_pulse.log 2>&1; pulse=$$?; \
	 FLOW_DB=$< $(FLOW_OPENROAD) scripts/clock/branches.tcl > $(FLOW_BUILD)/4_1_branches.log 2>&1; branches=$$?; \
	 grep -hE "^(PASS|FAIL|INSERTION|PHASE|BRANCH)" $(FLOW_BUILD)/4_1_insertion.log $(FLOW_BUILD)/4_1_pulse.log \
	     $(FLOW_BUILD)/4_1_branches.log; \
	 test $$insertion -eq 0 -a $$pulse -eq 0 -a $$branches -eq 0

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_4_place.odb flow/cts.tcl flow/clock_tree.tcl flow/pin_nets.tcl
	$(call flow_stage,4_1_cts,$(FLOW_OPENROAD) flow/cts.tcl)

# ------------------------------------------------------------------------------
# Timing repair on the tree
# ------------------------------------------------------------------------------
repair: $(FLOW_BUILD)/4_2_repair.odb

# The chains are stitched again by clock leaf on the built tree.
$(FLOW_BUILD)/4_1_scan.odb: $(FLOW_BUILD)/4_1_cts.odb flow/scan.tcl
	$(call flow_stage,4_1_scan,SCAN_STEP=leaves $(FLOW_OPENROAD) flow/scan.tcl)
	@grep -h "^SCAN leaves" $(FLOW_BUILD)/4_1_scan.log

$(FLOW_BUILD)/4_2_repair.odb: $(FLOW_BUILD)/4_1_scan.odb flow/repair.tcl flow/pin_nets.tcl
	$(call flow_stage,4_2_repair,$(FLOW_OPENROAD) flow/repair.tcl)

# ------------------------------------------------------------------------------
# Routing: global, antennas, detailed
# ------------------------------------------------------------------------------
route: $(FLOW_BUILD)/5_3_route.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_2_repair.odb flow/route.tcl flow/pin_nets.tcl
	$(call flow_stage,5_1_grt,ROUTE_STEP=global $(FLOW_OPENROAD) flow/route.tcl)

$(FLOW_BUILD)/5_2_antenna.odb: $(FLOW_BUILD)/5_1_grt.odb flow/route.tcl
	$(call flow_stage,5_2_antenna,ROUTE_STEP=antenna $(FLOW_OPENROAD) flow/route.tcl)

$(FLOW_BUILD)/5_3_route.odb: $(FLOW_BUILD)/5_2_antenna.odb flow/route.tcl flow/pin_nets.tcl
	$(call flow_stage,5_3_route,ROUTE_STEP=detail $(FLOW_OPENROAD) flow/route.tcl)

# ------------------------------------------------------------------------------
# ECO: repair on extracted parasitics, incremental routing
# ------------------------------------------------------------------------------
eco: $(FLOW_BUILD)/5_4_eco.odb

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_route.odb flow/eco.tcl flow/report.tcl flow/pin_nets.tcl
	$(call flow_stage,5_4_eco,$(FLOW_OPENROAD) flow/eco.tcl)
	@grep -h "^ECO" $(FLOW_BUILD)/5_4_eco.log

# ------------------------------------------------------------------------------
# Fill and final views
# ------------------------------------------------------------------------------
# The GDS is streamed by the ORFS script from the final DEF, with a technology
# file whose LEF paths count from the results folder, where the DEF lies. The
# kit's SRAM layouts hold a few empty bit-cell kit cells, which the script
# would otherwise count as missing.
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_SRAMS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLOW_MACROS   = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FLOW_RESULTS  = $(FLOW_BUILD)/results

final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_BUILD)/6_1_fill.odb: $(FLOW_BUILD)/5_4_eco.odb flow/final.tcl flow/pin_nets.tcl
	$(call flow_stage,6_1_fill,FINAL_STEP=fill $(FLOW_OPENROAD) flow/final.tcl)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_BUILD)/6_1_fill.odb flow/final.tcl
	$(call flow_stage,6_final,FINAL_STEP=outputs $(FLOW_OPENROAD) flow/final.tcl)

# $(1) is the DEF, $(2) the GDS written, and $(3) the DEF's folder, where the
# technology file goes.
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_PLATFORM)/sg13g2.lyt --output $(3)/klayout.lyt \
	    --lef-files $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef \
	        $(foreach cell,$(FLOW_MACROS),$(FLOW_SRAMS)/lef/$(cell).lef) \
	    --reference-dir $(3) --map-files $(FLOW_PLATFORM)/sg13g2.map && \
	  GDS_ALLOW_EMPTY='RM_IHPSG13_[12]P_BITKIT_.*' klayout -zz -rd design_name=mannar_dif -rd in_def=$(1) \
	    -rd in_files="$(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds $(foreach cell,$(FLOW_MACROS),$(FLOW_SRAMS)/gds/$(cell).gds)" \
	    -rd seal_file="" -rd out_file=$(basename $(2))_stream.gds -rd tech_file=$(3)/klayout.lyt \
	    -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py && mv $(basename $(2))_stream.gds $(2)
endef

# The streamed layout gets its fill (scripts/fill/fill.mk) as 6_final.gds,
# which is signed off and handed off.
$(FLOW_RESULTS)/6_unfilled.gds: $(FLOW_RESULTS)/6_final.odb
	$(call flow_stage,6_gds,($(call stream_gds,$(FLOW_RESULTS)/6_final.def,$@,$(FLOW_RESULTS))))

# ------------------------------------------------------------------------------
# Stage figures in the cellular mode
# ------------------------------------------------------------------------------
# Placement parasitics up to the repaired tree, global routes after, and the
# extracted SPEF for the final database.
flow-report:
	@for stage in 3_4_place:placement 4_1_cts:placement 4_2_repair:placement 5_1_grt:global_routing \
	              5_2_antenna:global_routing; do \
	   database=$(FLOW_BUILD)/$${stage%%:*}.odb; \
	   test -f $$database || continue; \
	   FLOW_DB=$$database FLOW_PARASITICS=$${stage##*:} $(FLOW_OPENROAD) flow/report.tcl 2>&1 | grep "^REPORT"; \
	 done | tee $(FLOW_BUILD)/report.txt
	@test ! -f $(FLOW_RESULTS)/6_final.odb || FLOW_DB=$(FLOW_RESULTS)/6_final.odb FLOW_PARASITICS=$(FLOW_RESULTS)/6_final.spef \
	   $(FLOW_OPENROAD) flow/report.tcl 2>&1 | grep "^REPORT" | tee -a $(FLOW_BUILD)/report.txt

# Machine and stage figures for a run record, to compare rebuilds stage by stage
stage-figures:
	python3 scripts/runs/stage_figures.py --build $(FLOW_BUILD)

# ------------------------------------------------------------------------------
# Continuous integration: through global placement and the spare cells, then
# the floorplan check
# ------------------------------------------------------------------------------
flow-ci: $(FLOW_BUILD)/3_3_spares.odb flow-check pin-check feeds-check

flow-check: $(FLOW_BUILD)/3_3_spares.odb
	$(call flow_stage,3_check,FLOW_DB=$(FLOW_BUILD)/3_3_spares.odb $(FLOW_OPENROAD) scripts/flow_check/check_floorplan.tcl)
	@grep -E "^(PASS|FAIL)" $(FLOW_BUILD)/3_check.log

# Seen to fail: one spare inverter moved beside the clock switch must fail the
# keep-out target.
FLOORPLAN_FAULT = $(FLOW_BUILD)/floorplan_fault

floorplan-check-fault: $(FLOW_BUILD)/3_3_spares.odb
	@mkdir -p $(FLOORPLAN_FAULT)
	FLOW_DB=$< FAULT_DB=$(FLOORPLAN_FAULT)/spare_at_switch.odb openroad -no_init -exit \
	    tests/cases/floorplan_check/spare_at_switch.tcl > $(FLOORPLAN_FAULT)/plant.log 2>&1
	@FLOW_DB=$(FLOORPLAN_FAULT)/spare_at_switch.odb $(FLOW_OPENROAD) scripts/flow_check/check_floorplan.tcl \
	    > $(FLOORPLAN_FAULT)/check.log 2>&1; status=$$?; grep -E "^FAIL" $(FLOORPLAN_FAULT)/check.log; \
	 test $$status -ne 0 && grep -q "^FAIL spare_keep_outs:" $(FLOORPLAN_FAULT)/check.log

# Every signal pin of the placed design against release 1.3's record. The log
# holds a line for each pin, the target shows the failures and the summary.
PIN_CHECK_DB ?= $(FLOW_BUILD)/3_3_spares.odb

pin-check: $(FLOW_BUILD)/3_3_spares.odb
	@PIN_DB=$(PIN_CHECK_DB) PIN_RECORD=$(PIN_RECORD) openroad -no_init -exit -threads 1 scripts/pins/check_pins.tcl \
	    > $(FLOW_BUILD)/3_pin_check.log 2>&1; \
	 status=$$?; grep -hE "^(FAIL|PASS [a-z_]+:|PIN CHECK)" $(FLOW_BUILD)/3_pin_check.log; exit $$status

# Seen to fail: a copy of the database with clk_a one track up must fail on
# that pin alone, and one with the coefficient SRAM moved in front of clk_a on
# the SRAM clearance alone.
PIN_FAULT       = $(FLOW_BUILD)/pin_fault
PIN_FAULT_CASES = pin_moved:pin\ clk_a sram_moved:sram_clearance

pin-check-fault: $(FLOW_BUILD)/3_3_spares.odb
	@mkdir -p $(PIN_FAULT)
	@for case in $(PIN_FAULT_CASES); do \
	    name=$${case%%:*}; item=$${case#*:}; log=$(PIN_FAULT)/$$name.log; \
	    FLOW_DB=$< FAULT_DB=$(PIN_FAULT)/$$name.odb openroad -no_init -exit -threads 1 tests/cases/pins/$$name.tcl \
	        > $(PIN_FAULT)/$$name.plant.log 2>&1 || { tail -n 5 $(PIN_FAULT)/$$name.plant.log; exit 1; }; \
	    PIN_DB=$(PIN_FAULT)/$$name.odb PIN_RECORD=$(PIN_RECORD) openroad -no_init -exit -threads 1 \
	        scripts/pins/check_pins.tcl > $$log 2>&1; \
	    status=$$?; grep -h "^FAIL" $$log; \
	    if [ $$status -ne 0 ] && [ $$(grep -c "^FAIL" $$log) -eq 1 ] && grep -q "^FAIL $$item:" $$log; then \
	        echo "PASS pin-check-fault: $$name fails on $$item alone"; \
	    else \
	        echo "FAIL pin-check-fault: $$name does not fail on $$item alone, see $$log"; exit 1; \
	    fi; \
	done

# The sign-off configuration includes the supply feed points, which follow the
# power grid. The committed file must match the grid that the floorplan built.
FEEDS_FILE ?= signoff/mannar_dif.feeds.toml

feeds: $(FLOW_BUILD)/2_4_pdn.odb
	FEEDS_DB=$< FEEDS_FILE=$(FEEDS_FILE) openroad -no_init -exit scripts/power/feed_points.tcl

feeds-check: $(FLOW_BUILD)/2_4_pdn.odb
	@FEEDS_DB=$< FEEDS_FILE=$(FLOW_BUILD)/feeds.toml openroad -no_init -exit scripts/power/feed_points.tcl > $(FLOW_BUILD)/feeds.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/feeds.log; exit 1; }
	@diff -q $(FEEDS_FILE) $(FLOW_BUILD)/feeds.toml > /dev/null \
	    && echo "PASS feeds: $(FEEDS_FILE) matches the power grid" \
	    || { echo "FAIL feeds: $(FEEDS_FILE) differs from the power grid, run make feeds"; exit 1; }

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/results $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.log $(FLOW_BUILD)/*.txt \
	       $(FLOW_BUILD)/*.rpt $(FLOW_BUILD)/*.spef

# ------------------------------------------------------------------------------
# Hand-off views: GDS, LEF, netlist, and SPEF, Liberty and SDC by corner and mode
# ------------------------------------------------------------------------------
# The mode constraints in sdc/ stay the design's source. The hand-off gets one
# stand-alone SDC per mode and one SPEF per RC corner, read back against the
# sign-off report of the same database.
# The layout is never a prerequisite, so that the hand-off never starts the
# flow.
HANDOFF_OUT     ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff/mannar_dif/report.json
HANDOFF_DB      ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_V       ?= $(FLOW_RESULTS)/6_final.v
HANDOFF_GDS     ?= $(FLOW_RESULTS)/6_final.gds
HANDOFF_ENV      = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_OUT)

.PHONY: handoff handoff-sdc-fault

# The comparison of the LEF's pins with release 1.3's record, and of its
# antenna figures with that release's as bounds, comes last, so that a miss
# there still leaves every other view written and checked; the target fails
# all the same.
handoff:
	@for file in $(HANDOFF_DB) $(HANDOFF_V) $(HANDOFF_GDS) $(HANDOFF_SIGNOFF); do \
	    test -f $$file || { echo "FAIL handoff: missing $$file, run make signoff first"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_OUT)
	rm -f $(HANDOFF_OUT)/mannar_dif*.lib $(HANDOFF_OUT)/*.spef $(HANDOFF_OUT)/*.sdc $(HANDOFF_OUT)/*.tcl \
	    $(HANDOFF_OUT)/mannar_dif.lef $(HANDOFF_OUT)/east_window.rst.inc
	$(call flow_stage,7_spef,$(HANDOFF_ENV) openroad -no_init -exit -threads 2 scripts/handoff/write_spef.tcl)
	@grep -h "^SPEF" $(FLOW_BUILD)/7_spef.log
	$(call flow_stage,7_sdc,$(HANDOFF_ENV) openroad -no_init -exit -threads 1 scripts/handoff/write_sdc.tcl)
	@grep -h "^SDC" $(FLOW_BUILD)/7_sdc.log
	$(call flow_stage,7_handoff,$(HANDOFF_ENV) openroad -no_init -exit -threads 4 flow/handoff.tcl)
	$(call flow_stage,7_lef_obs,LEF_FILE=$(HANDOFF_OUT)/mannar_dif.lef openroad -no_init -exit -threads 1 scripts/handoff/lef_obs.tcl)
	$(call flow_stage,7_lef_antenna,LEF_FILE=$(HANDOFF_OUT)/mannar_dif.lef $(HANDOFF_ENV) openroad -no_init -exit -threads 1 scripts/handoff/lef_antenna.tcl)
	@grep -h "^LEF ANTENNA written" $(FLOW_BUILD)/7_lef_antenna.log
	@LEF_FILE=$(HANDOFF_OUT)/mannar_dif.lef HANDOFF_DB=$(HANDOFF_DB) \
	    openroad -no_init -exit -threads 2 scripts/handoff/check_lef.tcl > $(FLOW_BUILD)/7_lef_check.log 2>&1; \
	 status=$$?; grep -hE "^(PASS|FAIL|LEF)" $(FLOW_BUILD)/7_lef_check.log; exit $$status
	@for mode in cellular general; do for corner in slow typ fast; do \
	    view=mannar_dif_$${mode}_$$corner; \
	    MODEL_VIEW=$(HANDOFF_OUT)/$$view.lib HANDOFF_DB=$(HANDOFF_DB) \
	    HANDOFF_SPEF=$(HANDOFF_OUT)/mannar_dif_$$corner.spef \
	        openroad -no_init -exit -threads 4 scripts/handoff/check_model.tcl > $(FLOW_BUILD)/7_model_$$view.log 2>&1 \
	        || { tail -n 40 $(FLOW_BUILD)/7_model_$$view.log; exit 1; }; \
	    grep -h "^MODEL CHECK" $(FLOW_BUILD)/7_model_$$view.log; \
	done; done
	@HANDOFF_DIR=$(HANDOFF_OUT) SIGNOFF_REPORT=$(HANDOFF_SIGNOFF) CHECK_NETLIST=$(HANDOFF_V) \
	    CHECK_LOG_DIR=$(FLOW_BUILD) sta -no_init -exit scripts/handoff/check_sdc.tcl > $(FLOW_BUILD)/7_check_sdc.log 2>&1; \
	 status=$$?; grep -hE "^(PASS|FAIL|PATH|[0-9]+ passed)" $(FLOW_BUILD)/7_check_sdc.log; exit $$status
	python3 scripts/handoff/east_window.py --views $(HANDOFF_OUT) --load $(EAST_WINDOW_LOAD) \
	    --limits $(EAST_WINDOW_LIMITS) --out $(HANDOFF_OUT)/east_window.rst.inc
	@HANDOFF_DB=$(HANDOFF_DB) SPARE_MAP=$(HANDOFF_OUT)/mannar_dif.spares.txt \
	    openroad -no_init -exit -threads 1 scripts/handoff/spare_map.tcl > $(FLOW_BUILD)/7_spare_map.log 2>&1; \
	 status=$$?; grep -hE "^(PASS|FAIL|SPARES|UTILIZATION)" $(FLOW_BUILD)/7_spare_map.log; exit $$status
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/mannar_dif.gds
	cp $(HANDOFF_V) $(HANDOFF_OUT)/mannar_dif.v
	cp $(FLOW_BUILD)/scan_chains.txt $(HANDOFF_OUT)/mannar_dif.scan_chains.txt
	@ls $(HANDOFF_OUT)
	@python3 scripts/pins/lef_pins.py check --lef $(HANDOFF_OUT)/mannar_dif.lef --pins $(PIN_RECORD) \
	    --antenna $(PIN_ANTENNA) > $(FLOW_BUILD)/7_lef_pins.log 2>&1; \
	 status=$$?; grep -hE "^(FAIL|PASS [a-z_]+:|LEF PINS)" $(FLOW_BUILD)/7_lef_pins.log; exit $$status

# Seen to fail: the cellular SDC with one uncertainty changed must fail its
# read-back at the slow corner, on the setup slack.
HANDOFF_FAULT = $(FLOW_BUILD)/handoff_fault

handoff-sdc-fault:
	@mkdir -p $(HANDOFF_FAULT)
	sed -f tests/cases/sdc_check/setup_uncertainty.sed $(HANDOFF_OUT)/mannar_dif_cellular.sdc \
	    > $(HANDOFF_FAULT)/mannar_dif_cellular.sdc
	! cmp -s $(HANDOFF_OUT)/mannar_dif_cellular.sdc $(HANDOFF_FAULT)/mannar_dif_cellular.sdc
	@HANDOFF_DIR=$(HANDOFF_OUT) CHECK_SDC_DIR=$(HANDOFF_FAULT) SIGNOFF_REPORT=$(HANDOFF_SIGNOFF) \
	    CHECK_NETLIST=$(HANDOFF_V) CHECK_LOG_DIR=$(HANDOFF_FAULT) CHECK_MODES=cellular CHECK_CORNERS=slow \
	    sta -no_init -exit scripts/handoff/check_sdc.tcl > $(HANDOFF_FAULT)/check_sdc.log 2>&1; \
	 status=$$?; grep -hE "^(PASS|FAIL|PATH|[0-9]+ passed)" $(HANDOFF_FAULT)/check_sdc.log; \
	 test $$status -ne 0 && grep -q "^FAIL sdc_cellular_slow_setup:" $(HANDOFF_FAULT)/check_sdc.log
