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

.PHONY: all test bench mutants early ci signoff clean

all: test

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# The bench with its mutants and, since RTL freeze, its coverage, as every landing runs it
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

ci: test flow-ci floorplan-check-fault early

# ----------------------------------------------------------------------------
# Sign-off: the whole flow to GDS, the command, and the project's own checks
# ----------------------------------------------------------------------------

SIGNOFF_DB   = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_SPEF = $(FLOW_RESULTS)/6_final.spef

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, where a
# release moves them beyond the record check's 2%.
SIGNOFF_FLAGS ?=

signoff: $(FLOW_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	FLOW_DB=$(SIGNOFF_DB) FLOW_SPEF=$(SIGNOFF_SPEF) openroad -no_init -exit -threads 4 scripts/clock/insertion.tcl
	FLOW_DB=$(SIGNOFF_DB) FLOW_SPEF=$(SIGNOFF_SPEF) openroad -no_init -exit -threads 2 scripts/clock/pulse.tcl
	FLOW_DB=$(SIGNOFF_DB) FLOW_SPEF=$(SIGNOFF_SPEF) openroad -no_init -exit -threads 2 scripts/clock/distortion.tcl \
	    > $(FLOW_BUILD)/distortion.log 2>&1; status=$$?; grep -h "worst" $(FLOW_BUILD)/distortion.log; exit $$status
	$(MAKE) scan-sim xcheck CHECKS_NETLIST=$(FLOW_RESULTS)/6_final.v
	$(MAKE) east-hold stage-figures

clean:
	rm -rf build/*
