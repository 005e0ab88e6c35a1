# ==============================================================================
# release.mk
# Release digests, base-layer check and tool versions
# ==============================================================================

RELEASE_MK     := $(lastword $(MAKEFILE_LIST))
RELEASE_GDS    ?= build/flow/results/6_final.gds
RELEASE_TOP    ?= mannar_dif
RELEASE_BUILD  ?= build/release
RELEASE_DOC    ?= doc/releases
RELEASE_TABLE  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
RELEASE_LABEL  ?= $(RELEASE_GDS)
RELEASE_GDS_NAME ?= $(RELEASE_GDS)
RELEASE_JOBS   ?= 2
RELEASE_PYTHON ?= $(PYTHON_EXE)

comma := ,

.PHONY: release-versions release-digests release-record base-check base-check-fault base-check-reshape mask-diff \
        mask-diff-fault layer-record layer-check layer-check-fault pin-record pin-net-record

# ------------------------------------------------------------------------------
# Tool and kit versions
# ------------------------------------------------------------------------------
release-versions:
	bash scripts/release/versions.sh

# ------------------------------------------------------------------------------
# Base-layer digests
# ------------------------------------------------------------------------------
# The GDS is not a prerequisite, so that the digests never start the flow.
# $(1) is the digests file, $(2) the label of the GDS on its first line.
define release_digests
	@test -n "$(RELEASE_PYTHON)" || { echo "FAIL release-digests: PYTHON_EXE is not set"; exit 1; }
	$(RELEASE_PYTHON) scripts/release/layer_digest.py --gds $(RELEASE_GDS) --top $(RELEASE_TOP) \
	    --table $(RELEASE_TABLE) --jobs $(RELEASE_JOBS) --label '$(2)' --out $(1)
endef

release-digests:
	$(call release_digests,$(RELEASE_BUILD)/digests.txt,$(RELEASE_LABEL))

# A release's digests are written once, from its release run's GDS, and never
# rewritten, because a later ECO is judged against them.
release-record:
	$(if $(RELEASE),,$(error RELEASE is not set, for example make release-record RELEASE=1.1 RELEASE_RUN=018))
	$(if $(RELEASE_RUN),,$(error RELEASE_RUN is not set, the run that built release $(RELEASE)))
	@test ! -e $(RELEASE_DOC)/$(RELEASE).digests || \
	    { echo "FAIL release-record: $(RELEASE_DOC)/$(RELEASE).digests exists already"; exit 1; }
	$(call release_digests,$(RELEASE_DOC)/$(RELEASE).digests,run $(RELEASE_RUN)$(comma) $(RELEASE_GDS_NAME))

# ------------------------------------------------------------------------------
# Base layers against a release
# ------------------------------------------------------------------------------
base-check:
	$(if $(RELEASE),,$(error RELEASE is not set, for example make base-check RELEASE=1.0))
	@test -f $(RELEASE_DOC)/$(RELEASE).digests || \
	    { echo "FAIL base-check: release $(RELEASE) has no digests file $(RELEASE_DOC)/$(RELEASE).digests"; exit 1; }
	$(call release_digests,$(RELEASE_BUILD)/digests.txt,$(RELEASE_LABEL))
	python3 scripts/release/base_check.py --release $(RELEASE) --committed $(RELEASE_DOC)/$(RELEASE).digests \
	    --digests $(RELEASE_BUILD)/digests.txt

# ------------------------------------------------------------------------------
# Every layer against a release
# ------------------------------------------------------------------------------
# A release made by ECO on an earlier ECO also records every layer of the GDS
# that it handed off, metal and fill included, because the next ECO must start
# from exactly that layout.
layer-record:
	$(if $(RELEASE),,$(error RELEASE is not set, for example make layer-record RELEASE=1.2 RELEASE_RUN=024))
	$(if $(RELEASE_RUN),,$(error RELEASE_RUN is not set, the run that built release $(RELEASE)))
	@test -n "$(RELEASE_PYTHON)" || { echo "FAIL layer-record: PYTHON_EXE is not set"; exit 1; }
	@test ! -e $(RELEASE_DOC)/$(RELEASE).layers || \
	    { echo "FAIL layer-record: $(RELEASE_DOC)/$(RELEASE).layers exists already"; exit 1; }
	$(RELEASE_PYTHON) scripts/release/layer_digest.py --every-layer --gds $(RELEASE_GDS) --top $(RELEASE_TOP) \
	    --table $(RELEASE_TABLE) --jobs $(RELEASE_JOBS) --label 'run $(RELEASE_RUN)$(comma) $(RELEASE_GDS_NAME)' \
	    --out $(RELEASE_DOC)/$(RELEASE).layers

layer-check:
	$(if $(RELEASE),,$(error RELEASE is not set, for example make layer-check RELEASE=1.2))
	@test -n "$(RELEASE_PYTHON)" || { echo "FAIL layer-check: PYTHON_EXE is not set"; exit 1; }
	@test -f $(RELEASE_DOC)/$(RELEASE).layers || \
	    { echo "FAIL layer-check: release $(RELEASE) has no record of every layer $(RELEASE_DOC)/$(RELEASE).layers"; exit 1; }
	$(RELEASE_PYTHON) scripts/release/layer_digest.py --every-layer --gds $(RELEASE_GDS) --top $(RELEASE_TOP) \
	    --table $(RELEASE_TABLE) --jobs $(RELEASE_JOBS) --label '$(RELEASE_LABEL)' --out $(RELEASE_BUILD)/layers.txt
	python3 scripts/release/base_check.py --release $(RELEASE) --committed $(RELEASE_DOC)/$(RELEASE).layers \
	    --digests $(RELEASE_BUILD)/layers.txt --scope "layers, metal and fill included,"

# ------------------------------------------------------------------------------
# Pins and antenna figures of a release
# ------------------------------------------------------------------------------
# A later release with the same outline must keep the signal pins of the one
# it replaces, and stay within its antenna figures. Both records are written
# once, from the layout and the abstract LEF that the release handed off. They
# are written to the build folder, read back against the database and the LEF,
# and only then copied.
PIN_DB       ?= build/eco13/layout/eco.odb
PIN_LEF      ?= build/handoff/mannar_dif.lef
PIN_DB_NAME  ?= $(PIN_DB)
PIN_LEF_NAME ?= $(PIN_LEF)
PIN_BUILD     = $(RELEASE_BUILD)/pins

pin-record:
	$(if $(RELEASE),,$(error RELEASE is not set, for example make pin-record RELEASE=1.3 RELEASE_RUN=030 PIN_DB=file PIN_LEF=file))
	$(if $(RELEASE_RUN),,$(error RELEASE_RUN is not set, the run that built release $(RELEASE)))
	@for file in $(RELEASE_DOC)/$(RELEASE).pins $(RELEASE_DOC)/$(RELEASE).antenna; do \
	    test ! -e $$file || { echo "FAIL pin-record: $$file exists already"; exit 1; }; \
	done
	@for file in $(PIN_DB) $(PIN_LEF); do \
	    test -f $$file || { echo "FAIL pin-record: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(PIN_BUILD)
	PIN_DB=$(PIN_DB) PIN_RECORD=$(PIN_BUILD)/$(RELEASE).pins \
	    PIN_LABEL="release $(RELEASE), run $(RELEASE_RUN), $(PIN_DB_NAME) (file SHA-256 $$(sha256sum $(PIN_DB) | cut -c1-64))" \
	    openroad -no_init -exit -threads 1 scripts/pins/pin_record.tcl > $(PIN_BUILD)/record.log 2>&1 \
	    || { tail -n 20 $(PIN_BUILD)/record.log; exit 1; }
	@grep -h "^PIN RECORD" $(PIN_BUILD)/record.log
	python3 scripts/pins/lef_pins.py antenna-record --lef $(PIN_LEF) \
	    --label "release $(RELEASE), run $(RELEASE_RUN), $(PIN_LEF_NAME)" --out $(PIN_BUILD)/$(RELEASE).antenna
	@PIN_DB=$(PIN_DB) PIN_RECORD=$(PIN_BUILD)/$(RELEASE).pins openroad -no_init -exit -threads 1 \
	    scripts/pins/check_pins.tcl > $(PIN_BUILD)/check_db.log 2>&1; \
	 status=$$?; grep -hE "^(FAIL|PIN CHECK)" $(PIN_BUILD)/check_db.log; exit $$status
	@python3 scripts/pins/lef_pins.py check --lef $(PIN_LEF) --pins $(PIN_BUILD)/$(RELEASE).pins \
	    --antenna $(PIN_BUILD)/$(RELEASE).antenna > $(PIN_BUILD)/check_lef.log 2>&1; \
	 status=$$?; grep -hE "^(FAIL|LEF PINS)" $(PIN_BUILD)/check_lef.log; exit $$status
	cp $(PIN_BUILD)/$(RELEASE).pins $(PIN_BUILD)/$(RELEASE).antenna $(RELEASE_DOC)/

# ------------------------------------------------------------------------------
# Pin nets of a release
# ------------------------------------------------------------------------------
# PIN_DB is the release's layout rebuilt from its commit. The record is taken
# only when the antenna figures that its pin nets give equal the release's
# antenna record on every pin, layer and figure.
pin-net-record:
	$(if $(RELEASE),,$(error RELEASE is not set, for example make pin-net-record RELEASE=1.3 RELEASE_RUN=040 PIN_DB=file))
	$(if $(RELEASE_RUN),,$(error RELEASE_RUN is not set, the run that rebuilt release $(RELEASE)))
	@test ! -e $(RELEASE_DOC)/$(RELEASE).pinnets || { echo "FAIL pin-net-record: $(RELEASE_DOC)/$(RELEASE).pinnets exists already"; exit 1; }
	@for file in $(PIN_DB) $(RELEASE_DOC)/$(RELEASE).antenna; do \
	    test -f $$file || { echo "FAIL pin-net-record: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(PIN_BUILD)
	PIN_NET_DB=$(PIN_DB) PIN_NET_OUT=$(PIN_BUILD)/$(RELEASE).pinnets \
	    PIN_NET_SOURCE="release $(RELEASE) rebuilt in run $(RELEASE_RUN), $(PIN_DB_NAME)" \
	    openroad -no_init -exit -threads 1 scripts/pins/pin_net_record.tcl > $(PIN_BUILD)/pin_nets.log 2>&1 \
	    || { tail -n 20 $(PIN_BUILD)/pin_nets.log; exit 1; }
	@grep -h "^PIN NETS" $(PIN_BUILD)/pin_nets.log
	echo "read_db $(PIN_DB); write_abstract_lef -bloat_occupied_layers $(PIN_BUILD)/rebuilt.lef" > $(PIN_BUILD)/abstract.tcl
	openroad -no_init -exit -threads 1 $(PIN_BUILD)/abstract.tcl > $(PIN_BUILD)/abstract.log 2>&1 \
	    || { tail -n 20 $(PIN_BUILD)/abstract.log; exit 1; }
	LEF_FILE=$(PIN_BUILD)/rebuilt.lef HANDOFF_DB=$(PIN_DB) openroad -no_init -exit -threads 1 \
	    scripts/handoff/lef_antenna.tcl > $(PIN_BUILD)/lef_antenna.log 2>&1 || { tail -n 20 $(PIN_BUILD)/lef_antenna.log; exit 1; }
	python3 scripts/pins/lef_pins.py antenna-record --lef $(PIN_BUILD)/rebuilt.lef \
	    --label "release $(RELEASE) rebuilt in run $(RELEASE_RUN)" --out $(PIN_BUILD)/rebuilt.antenna
	@grep -v '^#' $(RELEASE_DOC)/$(RELEASE).antenna > $(PIN_BUILD)/recorded.figures; \
	 grep -v '^#' $(PIN_BUILD)/rebuilt.antenna > $(PIN_BUILD)/rebuilt.figures; \
	 diff $(PIN_BUILD)/recorded.figures $(PIN_BUILD)/rebuilt.figures > $(PIN_BUILD)/antenna.diff; \
	 if [ -s $(PIN_BUILD)/antenna.diff ]; then \
	     echo "FAIL pin-net-record: the rebuilt pin nets give other antenna figures than $(RELEASE_DOC)/$(RELEASE).antenna"; \
	     head -n 20 $(PIN_BUILD)/antenna.diff; exit 1; \
	 fi
	@echo "PIN NETS the rebuilt pin nets give release $(RELEASE)'s antenna figures on every pin"
	cp $(PIN_BUILD)/$(RELEASE).pinnets $(RELEASE_DOC)/

# ------------------------------------------------------------------------------
# Seen to fail, and seen to pass
# ------------------------------------------------------------------------------
# RELEASE_GDS must be the GDS of the release named. The fault flattens one
# placement and moves one of its Activ shapes by 0.01 um, so base-check must
# fail on Activ.drawing and on no other layer.
RELEASE_FAULT       = $(RELEASE_BUILD)/fault
RELEASE_FAULT_LAYER = 1/0
RELEASE_FAULT_NAME  = Activ.drawing
RELEASE_FAULT_SHIFT = 10
RELEASE_RESHAPE     = 25

base-check-fault: RELEASE ?= 1.0
base-check-fault:
	@mkdir -p $(RELEASE_FAULT)
	$(RELEASE_PYTHON) tests/cases/base_check/move_shape.py --gds $(RELEASE_GDS) --top $(RELEASE_TOP) \
	    --layer $(RELEASE_FAULT_LAYER) --dx $(RELEASE_FAULT_SHIFT) --out $(RELEASE_FAULT)/moved.gds
	@$(MAKE) --no-print-directory -f $(RELEASE_MK) base-check RELEASE=$(RELEASE) \
	    RELEASE_GDS=$(RELEASE_FAULT)/moved.gds RELEASE_BUILD=$(RELEASE_FAULT) > $(RELEASE_FAULT)/base_check.txt 2>&1; \
	status=$$?; grep -E "^(FAIL|BASE CHECK|[0-9]+ passed)" $(RELEASE_FAULT)/base_check.txt; \
	failed=$$(grep -c "^FAIL" $(RELEASE_FAULT)/base_check.txt); \
	if [ $$status -ne 0 ] && [ $$failed -eq 1 ] && \
	   grep -q "^FAIL $(RELEASE_FAULT_NAME) $(RELEASE_FAULT_LAYER):" $(RELEASE_FAULT)/base_check.txt; then \
	    echo "PASS base-check-fault: base-check fails on $(RELEASE_FAULT_NAME) alone"; \
	else \
	    echo "FAIL base-check-fault: base-check did not fail on $(RELEASE_FAULT_NAME) alone, see $(RELEASE_FAULT)/base_check.txt"; \
	    exit 1; \
	fi

# The same shapes in another hierarchy and order must pass.
base-check-reshape: RELEASE ?= 1.0
base-check-reshape:
	@mkdir -p $(RELEASE_FAULT)
	$(RELEASE_PYTHON) tests/cases/base_check/reshape.py --gds $(RELEASE_GDS) --top $(RELEASE_TOP) \
	    --every $(RELEASE_RESHAPE) --out $(RELEASE_FAULT)/reshaped.gds
	@$(MAKE) --no-print-directory -f $(RELEASE_MK) base-check RELEASE=$(RELEASE) \
	    RELEASE_GDS=$(RELEASE_FAULT)/reshaped.gds RELEASE_BUILD=$(RELEASE_FAULT)/reshaped \
	    > $(RELEASE_FAULT)/reshaped.txt 2>&1 && tail -n 2 $(RELEASE_FAULT)/reshaped.txt || \
	    { grep -E "^(FAIL|BASE CHECK|[0-9]+ passed)" $(RELEASE_FAULT)/reshaped.txt; \
	      echo "FAIL base-check-reshape: base-check failed on the same shapes in another hierarchy"; exit 1; }

# The start of an ECO on release 1.2 with one Metal3 shape moved must fail
# the check of every layer on Metal3.drawing alone.
layer-check-fault: RELEASE ?= 1.2
layer-check-fault:
	@mkdir -p $(RELEASE_FAULT)
	$(RELEASE_PYTHON) tests/cases/base_check/move_shape.py --gds $(RELEASE_GDS) --top $(RELEASE_TOP) \
	    --layer 30/0 --dx $(RELEASE_FAULT_SHIFT) --out $(RELEASE_FAULT)/metal_moved.gds
	@$(MAKE) --no-print-directory -f $(RELEASE_MK) layer-check RELEASE=$(RELEASE) \
	    RELEASE_GDS=$(RELEASE_FAULT)/metal_moved.gds RELEASE_BUILD=$(RELEASE_FAULT) > $(RELEASE_FAULT)/layer_check.txt 2>&1; \
	status=$$?; grep -E "^(FAIL|BASE CHECK|[0-9]+ passed)" $(RELEASE_FAULT)/layer_check.txt; \
	failed=$$(grep -c "^FAIL" $(RELEASE_FAULT)/layer_check.txt); \
	if [ $$status -ne 0 ] && [ $$failed -eq 1 ] && grep -q "^FAIL Metal3.drawing 30/0:" $(RELEASE_FAULT)/layer_check.txt; then \
	    echo "PASS layer-check-fault: layer-check fails on Metal3.drawing alone"; \
	else \
	    echo "FAIL layer-check-fault: layer-check did not fail on Metal3.drawing alone, see $(RELEASE_FAULT)/layer_check.txt"; \
	    exit 1; \
	fi

# ------------------------------------------------------------------------------
# Every layer of an ECO release against its base
# ------------------------------------------------------------------------------
# Only Metal1 to Metal5, Via1 to Via4 and their fill may differ.
MASK_BASE ?= build/flow/results/6_final.gds
MASK_ECO  ?= build/eco/layout/eco.gds

mask-diff:
	@test -n "$(RELEASE_PYTHON)" || { echo "FAIL mask-diff: PYTHON_EXE is not set"; exit 1; }
	$(RELEASE_PYTHON) scripts/release/mask_diff.py --base $(MASK_BASE) --eco $(MASK_ECO) --top $(RELEASE_TOP) \
	    --table $(RELEASE_TABLE) --jobs $(RELEASE_JOBS) --out $(RELEASE_BUILD)/mask_diff.txt

# Seen to fail: the ECO's GDS with one Activ shape moved must fail on
# Activ.drawing alone.
mask-diff-fault:
	@mkdir -p $(RELEASE_FAULT)
	$(RELEASE_PYTHON) tests/cases/base_check/move_shape.py --gds $(MASK_ECO) --top $(RELEASE_TOP) \
	    --layer $(RELEASE_FAULT_LAYER) --dx $(RELEASE_FAULT_SHIFT) --out $(RELEASE_FAULT)/eco_moved.gds
	@$(MAKE) --no-print-directory -f $(RELEASE_MK) mask-diff MASK_ECO=$(RELEASE_FAULT)/eco_moved.gds \
	    RELEASE_BUILD=$(RELEASE_FAULT) > $(RELEASE_FAULT)/mask_diff.txt 2>&1; \
	status=$$?; grep -E "^(FAIL|MASK DIFF)" $(RELEASE_FAULT)/mask_diff.txt; \
	if [ $$status -ne 0 ] && grep -q "^FAIL mask-diff: $(RELEASE_FAULT_NAME) changed" $(RELEASE_FAULT)/mask_diff.txt; then \
	    echo "PASS mask-diff-fault: mask-diff fails on $(RELEASE_FAULT_NAME)"; \
	else \
	    echo "FAIL mask-diff-fault: mask-diff did not fail on $(RELEASE_FAULT_NAME), see $(RELEASE_FAULT)/mask_diff.txt"; \
	    exit 1; \
	fi
