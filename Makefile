# ------------------------------------------------------------------
# Makefile  flow, checks and CI test of whipbird_sync
# ------------------------------------------------------------------

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= base

WORK_HOME := $(CURDIR)/build/flow
RESULTS   := $(WORK_HOME)/results/asap7/whipbird_sync/$(FLOW_VARIANT)
STAMPS    := $(WORK_HOME)/stamps/$(FLOW_VARIANT)
SIGNOFF   := signoff run signoff/whipbird_sync.toml

# Yosys's ABC hangs when TMPDIR is long and TERM is unset.
export TMPDIR := /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

# ------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Each
# stamp holds a hash of those files, the tool versions and the variables
# given on the command line, and is rewritten only when the hash differs.
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))

TOOL_FILES  := $(FLOW_HOME)/Makefile $(wildcard $(FLOW_HOME)/scripts/*.tcl) \
               $(FLOW_HOME)/platforms/asap7/config.mk
SYNTH_FILES := $(VERILOG_FILES) constraints/func.sdc flow/config.mk flow/post_synth.tcl \
               flow/scan_swap.tcl $(TOOL_FILES)
FLOOR_FILES := flow/floorplan.mk scripts/pin_order.tcl flow/macro_place.tcl flow/pdn.tcl
PLACE_FILES := flow/place.mk flow/post_place.tcl

define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; yosys -V; openroad -version; \
	   echo "$(FLOW_VARIANT) $(NUM_CORES) $(VERILOG_FILES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha: FORCE
	$(call write_stamp,$(SYNTH_FILES))

$(STAMPS)/floorplan.sha: FORCE
	$(call write_stamp,$(FLOOR_FILES))

$(STAMPS)/place.sha: FORCE
	$(call write_stamp,$(PLACE_FILES))

# ------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------

.PHONY: synth floorplan place

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	rm -f $@
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sha
	rm -f $@
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.sha
	rm -f $@
	$(ORFS) do-place
	touch $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

.PHONY: check-floorplan early bench test

check-floorplan: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early: $(STAMPS)/place.done
	$(SIGNOFF) --early $(RESULTS)/3_place.odb

bench:
	scripts/run_bench.sh

# The CI test: every step runs, and the target fails if any of them did.
test:
	@failed=""; \
	python3 -m pytest -q tests/test_model.py || failed="$$failed model"; \
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory place || failed="$$failed place"; \
	$(MAKE) --no-print-directory early || failed="$$failed early"; \
	$(MAKE) --no-print-directory check-floorplan || failed="$$failed check-floorplan"; \
	if [ -n "$$failed" ]; then echo "make test: failed:$$failed"; exit 1; fi; \
	echo "make test: passed"

# ------------------------------------------------------------------
# Records
# ------------------------------------------------------------------

.PHONY: picture

# The placement picture of the README, from the placed database
picture: $(STAMPS)/place.done
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_PNG=$(CURDIR)/build/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert build/placed.png -resize 640x640 -colors 64 runs/figures/placed.png
