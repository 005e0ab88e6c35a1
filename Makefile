# ============================================================================
# Makefile
# Build, test and sign-off targets of Mannar-DIF
# ============================================================================

SIGNOFF_CONFIG     := signoff/mannar_dif.toml
SIGNOFF_ECO_CONFIG := signoff/mannar_dif_eco13.toml

include model/model.mk
include flow/flow.mk
include flow/eco.mk
include scripts/fill/fill.mk
include scripts/checks.mk
include scripts/release/release.mk

.PHONY: all test bench mutants early ci signoff clean

all: test

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# The bench, its coverage and its mutants run on the patched copy of the
# current release's ECO, since the frozen RTL and testbench are unchanged.
bench: eco-source
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench

mutants: eco-source
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench,coverage,mutants

test: model-check mutants

# ----------------------------------------------------------------------------
# Constraints and taps on the placed design
# ----------------------------------------------------------------------------

early: $(FLOW_BUILD)/3_3_spares.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_3_spares.odb

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test flow-ci floorplan-check-fault early

# ----------------------------------------------------------------------------
# Sign-off: release 1.1 rebuilt, release 1.2's ECO on it, release 1.3's ECO
# on that, the command on release 1.3, and the project's own checks on its
# layout
# ----------------------------------------------------------------------------

# The rebuilt releases 1.1 and 1.2 are held to their releases' records of
# base layers and of every layer by the ECO stages, and were signed off in
# their own release runs, so the command runs on release 1.3 alone.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, where a
# release moves them beyond the record check's 2%.
SIGNOFF_FLAGS ?=

FINAL_DB   = $(ECO_BUILD)/eco.odb
FINAL_SPEF = $(ECO_BUILD)/eco.spef
FINAL_V    = $(ECO_BUILD)/eco.v
FINAL_GDS  = $(ECO_BUILD)/eco.gds

signoff: $(FLOW_RESULTS)/6_final.gds
	$(MAKE) eco-layout ECO=1.2
	$(MAKE) eco-source eco-synth ECO=1.3
	$(MAKE) eco-layout ECO=1.3
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_FLAGS)
	FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) openroad -no_init -exit -threads 4 scripts/clock/insertion.tcl \
	    > $(ECO_BUILD)/insertion.log 2>&1; status=$$?; cat $(ECO_BUILD)/insertion.log; exit $$status
	FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) openroad -no_init -exit -threads 2 scripts/clock/pulse.tcl \
	    > $(ECO_BUILD)/pulse.log 2>&1; status=$$?; cat $(ECO_BUILD)/pulse.log; exit $$status
	FLOW_DB=$(FINAL_DB) FLOW_SPEF=$(FINAL_SPEF) openroad -no_init -exit -threads 2 scripts/clock/distortion.tcl \
	    > $(ECO_BUILD)/distortion.log 2>&1; status=$$?; grep -h "worst" $(ECO_BUILD)/distortion.log; exit $$status
	$(MAKE) scan-sim xcheck CHECKS_NETLIST=$(FINAL_V) CHECKS_DESIGN=$(ECO_DESIGN)
	$(MAKE) east-hold EAST_HOLD_SIGNOFF=build/signoff/mannar_dif_eco13
	$(MAKE) mask-diff MASK_BASE=doc/releases/1.2.layers MASK_ECO=$(FINAL_GDS) RELEASE_BUILD=$(ECO_BUILD)/masks_1.2
	$(MAKE) mask-diff MASK_BASE=$(FLOW_RESULTS)/6_final.gds MASK_ECO=$(FINAL_GDS) RELEASE_BUILD=$(ECO_BUILD)/masks_1.1
	$(MAKE) stage-figures

clean:
	rm -rf build/*
