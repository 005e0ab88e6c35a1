# ============================================================================
# Makefile
# Build, test and sign-off targets of Mannar-DIF
# ============================================================================

SIGNOFF_CONFIG := signoff/mannar_dif.toml

include model/model.mk
include flow/flow.mk
include flow/eco.mk
include scripts/fill/fill.mk
include scripts/checks.mk
include scripts/release/release.mk
include scripts/power/power.mk

.PHONY: all test bench mutants early ci signoff clean

all: test

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

test: model-check mutants

# ----------------------------------------------------------------------------
# Constraints and taps on the placed design
# ----------------------------------------------------------------------------

early: $(FLOW_BUILD)/3_3_spares.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_3_spares.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test reset-check reset-check-fault flow-ci floorplan-check-fault pin-check-fault fill-bound-fault power-window power-window-fault early

# ----------------------------------------------------------------------------
# Sign-off: the command on the final layout, then the project's own checks
# ----------------------------------------------------------------------------
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, where a
# release moves them beyond the record check's 2%. The ECO chains of releases
# 1.2 and 1.3 (flow/eco.mk) build only from those releases' commits, because
# their patches are folded into the sources.
SIGNOFF_FLAGS ?=

FINAL_DB   = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
FINAL_V    = $(FLOW_RESULTS)/6_final.v

signoff: $(FLOW_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) openroad -no_init -exit -threads 4 scripts/clock/insertion.tcl \
	    > $(FLOW_BUILD)/insertion.log 2>&1; status=$$?; cat $(FLOW_BUILD)/insertion.log; exit $$status
	FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) openroad -no_init -exit -threads 2 scripts/clock/pulse.tcl \
	    > $(FLOW_BUILD)/pulse.log 2>&1; status=$$?; cat $(FLOW_BUILD)/pulse.log; exit $$status
	FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) openroad -no_init -exit -threads 2 scripts/clock/distortion.tcl \
	    > $(FLOW_BUILD)/distortion.log 2>&1; status=$$?; grep -h "worst" $(FLOW_BUILD)/distortion.log; exit $$status
	FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) openroad -no_init -exit -threads 4 scripts/clock/branches.tcl \
	    > $(FLOW_BUILD)/branches.log 2>&1; status=$$?; grep -hE "^(BRANCH|FAIL)" $(FLOW_BUILD)/branches.log; exit $$status
	$(MAKE) scan-sim xcheck CHECKS_NETLIST=$(FINAL_V)
	$(MAKE) east-hold fill-rc
	$(MAKE) stage-figures

clean:
	rm -rf build/*
