# ------------------------------------------------------------------
# Makefile  flow, checks and CI test of whipbird_sync
# ------------------------------------------------------------------

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
FLOW_VARIANT ?= base

# Stamps are named from the root, so that a check can run on the results
# as they stand: make -o build/flow/stamps/base/finish.done scan-shift
WORK_HOME := $(CURDIR)/build/flow
RESULTS   := $(WORK_HOME)/results/asap7/whipbird_sync/$(FLOW_VARIANT)
STAMPS    := build/flow/stamps/$(FLOW_VARIANT)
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
SYNTH_FILES    := $(VERILOG_FILES) constraints/flow.sdc constraints/func.sdc flow/config.mk \
                  flow/post_synth.tcl flow/scan_swap.tcl flow/canonicalize.tcl $(TOOL_FILES)
FLOOR_FILES    := flow/floorplan.mk scripts/pin_order.tcl flow/macro_place.tcl flow/pdn.tcl
PLACE_GP_FILES := flow/place.mk flow/scan_stitch.tcl
PLACE_FILES    := flow/place.mk flow/scan_stitch.tcl flow/post_place.tcl flow/pre_detail_place.tcl flow/gate_place.tcl \
                  flow/port_buffers.tcl
CTS_FILES      := flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_pins.tcl flow/cfg_stage.tcl \
                  flow/port_clock.tcl
ROUTE_FILES    := flow/route.mk flow/post_grt.tcl flow/cfg_stage.tcl flow/clock_pins.tcl
ECO_FILES      := flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl flow/cfg_stage.tcl flow/clock_pins.tcl flow/extract.tcl flow/extract_session.tcl \
                  flow/port_buffers.tcl flow/same_layout.tcl
RECOVER_FILES  := flow/vt_recover.tcl flow/extract.tcl flow/extract_session.tcl flow/same_layout.tcl
FINAL_FILES    := flow/pre_final.tcl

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

$(STAMPS)/place_gp.sha: FORCE
	$(call write_stamp,$(PLACE_GP_FILES))

$(STAMPS)/place.sha: FORCE
	$(call write_stamp,$(PLACE_FILES))

$(STAMPS)/cts.sha: FORCE
	$(call write_stamp,$(CTS_FILES))

$(STAMPS)/route.sha: FORCE
	$(call write_stamp,$(ROUTE_FILES))

$(STAMPS)/eco.sha: FORCE
	$(call write_stamp,$(ECO_FILES))

$(STAMPS)/recover.sha: FORCE
	$(call write_stamp,$(RECOVER_FILES))

$(STAMPS)/finish.sha: FORCE
	$(call write_stamp,$(FINAL_FILES))

# ------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------

.PHONY: synth floorplan place-gp place cts grt route eco recover finish

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place-gp: $(STAMPS)/place_gp.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
recover: $(STAMPS)/recover.done
finish: $(STAMPS)/finish.done

$(STAMPS)/synth.done: $(STAMPS)/synth.sha
	rm -f $@
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sha
	rm -f $@
	$(ORFS) do-floorplan
	touch $@

# Global placement, with the scan chains stitched after it. The floorplan
# places and fixes every pin (scripts/pin_order.tcl), so the flow's first
# two placement steps leave the database as it is: its placement without
# pins skips itself once all pins are placed, and its pin placement wrote
# a database with the floorplan's checksum in runs F3 and F5. The
# floorplan database is copied in their place, which saves about 40 s.
$(STAMPS)/place_gp.done: $(STAMPS)/floorplan.done $(STAMPS)/place_gp.sha
	rm -f $@
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	touch $@

# Resizing and detailed placement
$(STAMPS)/place.done: $(STAMPS)/place_gp.done $(STAMPS)/place.sha
	rm -f $@
	$(ORFS) do-3_4_place_resized
	$(ORFS) do-3_5_place_dp
	$(ORFS) do-3_place
	$(ORFS) do-3_place.sdc
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sha
	rm -f $@
	$(ORFS) do-cts
	touch $@

# Global route first, so that its result can be read before the hours of
# detailed routing.
$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/route.sha
	rm -f $@
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done
	rm -f $@
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Repair on the routed database, timed with its extraction: the clk_cfg
# delay stage, port buffers, hold buffers (flow/eco.tcl), then the route
# of the changed nets and threshold swaps (flow/eco_route.tcl). It writes
# 5_4_eco.odb; the route stage's own result stays as 5_3_fillcell.odb.
ECO_LOG := $(WORK_HOME)/logs/asap7/whipbird_sync/$(FLOW_VARIANT)/5_4_eco

$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.sha
	rm -f $@ $(RESULTS)/5_4_eco_route_nets.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -q '^eco: wrote 5_4_eco_edit.odb' $(ECO_LOG).log
	for session in 1 2 3 4; do \
	  named=$$(cat $(RESULTS)/5_4_eco_route_nets.txt 2>/dev/null | wc -l || true); \
	  if $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route; then break; fi; \
	  cp $(ECO_LOG)_route.log $(ECO_LOG)_route_$$session.log; \
	  if [ $$session -eq 4 ] || [ $$(cat $(RESULTS)/5_4_eco_route_nets.txt 2>/dev/null | wc -l || true) -le $$named ]; then exit 1; fi; \
	  echo "eco: route session $$session ended after DRT-1231, next session takes the named wires off first"; \
	done
	grep -q '^eco: wrote 5_4_eco.odb' $(ECO_LOG)_route.log
	touch $@

# Leakage recovery: LVT logic to RVT where slack allows at both corners,
# on the extraction. It writes the 5_route.odb that the final stage reads.
$(STAMPS)/recover.done: $(STAMPS)/eco.done $(STAMPS)/recover.sha
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vt_recover.tcl RUN_LOG_NAME_STEM=5_5_vt_recover
	grep -q '^vt_recover: wrote 5_route.odb' $(WORK_HOME)/logs/asap7/whipbird_sync/$(FLOW_VARIANT)/5_5_vt_recover.log
	touch $@

# Fill, final database, DEF, netlist, extraction and reports, then GDS
$(STAMPS)/finish.done: $(STAMPS)/recover.done $(STAMPS)/finish.sha
	rm -f $@
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

.PHONY: check-floorplan early bench test

# The database that early and check-floorplan read: the detailed placement
# (CHECK_STAGE=place), or the global placement with the chains stitched
# (CHECK_STAGE=place_gp), which is where CI stops.
CHECK_STAGE ?= place
CHECK_DB_place    := $(RESULTS)/3_place.odb
CHECK_DB_place_gp := $(RESULTS)/3_3_place_gp.odb
CHECK_DB          := $(CHECK_DB_$(CHECK_STAGE))
ifeq ($(CHECK_DB),)
$(error CHECK_STAGE is '$(CHECK_STAGE)', expected place or place_gp)
endif

# Threads of the early run
SIGNOFF_CORES ?= 4

check-floorplan: $(STAMPS)/$(CHECK_STAGE).done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_$(CHECK_STAGE) \
	  CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE)

early: $(STAMPS)/$(CHECK_STAGE).done
	$(SIGNOFF) --early $(CHECK_DB) -j $(SIGNOFF_CORES) --out build/signoff/early_$(CHECK_STAGE)

bench:
	scripts/run_bench.sh

# ------------------------------------------------------------------
# CI test
# ------------------------------------------------------------------

# CI pins its thread counts, so that its times compare between runs. The
# flow gets CI_FLOW_CORES and the sign-off checks beside it CI_SIGNOFF_CORES.
# Synthesis and the floorplan use one thread and global placement about
# one and a half to two. The flow's 8 equal the count of the full run
# (make signoff NUM_CORES=8), so that CI places the same database.
CI_FLOW_CORES    ?= 8
CI_SIGNOFF_CORES ?= 4
CI_EARLY_CORES   := $(shell echo $$(( $(CI_FLOW_CORES) + $(CI_SIGNOFF_CORES) - 1 )))
CI_LOGS          := build/ci

# Every step runs, and the target fails if any of them failed or could not
# start. Each step writes its own log under build/ci, printed at the end.
# The floorplan check starts as soon as the global placement is written.
# The early run waits for the sign-off checks and takes their threads, as
# its timing audits run in parallel but on one thread each. -o keeps the
# two makes on one database from rewriting its stamps at the same time.
test:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	step() { \
	  local name=$$1 begin=$$SECONDS status=0; shift; \
	  echo "make test: $$name started, log $(CI_LOGS)/$$name.log"; \
	  "$$@" > $(CI_LOGS)/$$name.log 2>&1 || status=$$?; \
	  echo "make test: $$name $$([ $$status = 0 ] && echo passed || echo FAILED) in $$((SECONDS - begin)) s" \
	    | tee -a $(CI_LOGS)/times.txt; \
	  return $$status; \
	}; \
	failed=""; \
	step signoff $(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_CORES) \
	  --out build/signoff/ci & signoff_job=$$!; \
	step model python3 -m pytest -q tests/test_model.py || failed="$$failed model"; \
	if step place-gp $(MAKE) --no-print-directory place-gp NUM_CORES=$(CI_FLOW_CORES); then \
	  step check-floorplan $(MAKE) --no-print-directory check-floorplan CHECK_STAGE=place_gp NUM_CORES=1 \
	    -o $(STAMPS)/place_gp.done & check_job=$$!; \
	  wait $$signoff_job || failed="$$failed signoff"; \
	  step early $(MAKE) --no-print-directory early CHECK_STAGE=place_gp SIGNOFF_CORES=$(CI_EARLY_CORES) \
	    -o $(STAMPS)/place_gp.done || failed="$$failed early"; \
	  wait $$check_job || failed="$$failed check-floorplan"; \
	else \
	  wait $$signoff_job || failed="$$failed signoff"; \
	  failed="$$failed place-gp early(not-run) check-floorplan(not-run)"; \
	fi; \
	for name in model place-gp check-floorplan early signoff; do \
	  if [ -f $(CI_LOGS)/$$name.log ]; then echo "==== $$name"; cat $(CI_LOGS)/$$name.log; fi; \
	done; \
	cat $(CI_LOGS)/times.txt; \
	if [ -n "$$failed" ]; then echo "make test: failed:$$failed"; exit 1; fi; \
	echo "make test: passed"

# ------------------------------------------------------------------
# Sign-off and the project's own checks of the final database
# ------------------------------------------------------------------

.PHONY: signoff xcheck lockstep scan-shift final-report clock-report gate-report power-sources

REPORTS_OUT := $(CURDIR)/build/reports
CLOCK_CORNERS := SS TT FF

xcheck:
	scripts/xcheck_reset.sh

# Release 1.0's RTL and this RTL side by side, every output port compared
# in every cycle outside the windows that the repairs change on purpose
lockstep:
	tests/lockstep/run_lockstep.sh

scan-shift: $(STAMPS)/finish.done
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(RESULTS)/6_final.v $(RESULTS)/scan_chains.lst

# The routed database before leakage recovery is reported first, and its
# Vt and leakage figures stand beside the final ones.
final-report: $(STAMPS)/finish.done
	@mkdir -p $(REPORTS_OUT)
	rm -f $(REPORTS_OUT)/final_before.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=report_final_before \
	  CHECK_DB=$(RESULTS)/5_4_eco.odb REPORT_FILE=$(REPORTS_OUT)/final_before.txt \
	  FIGURES_OUT=$(REPORTS_OUT)/final_before.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=report_final \
	  REPORT_FILE=$(REPORTS_OUT)/final.txt BEFORE_FIGURES=$(REPORTS_OUT)/final_before.tcl

clock-report: $(STAMPS)/finish.done
	@mkdir -p $(REPORTS_OUT)
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_DB=$(RESULTS)/6_final.odb CLOCK_SPEF=$(RESULTS)/6_final.spef CLOCK_CORNER=$$corner \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 REPORT_FILE=$(REPORTS_OUT)/clocks_$$corner.txt \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/report_clocks.tcl || exit 1; \
	done

# Flops by unit, free-running or gated, on the synthesized netlist, and
# each clock gate with its registers and their spread on the final database
gate-report: $(STAMPS)/finish.done
	@mkdir -p $(REPORTS_OUT)
	FLOPS_DB=$(RESULTS)/1_synth.odb REPORT_FILE=$(REPORTS_OUT)/flop_clocks.txt \
	  openroad -no_init -exit scripts/report_flop_clocks.tcl
	GATES_DB=$(RESULTS)/6_final.odb REPORT_FILE=$(REPORTS_OUT)/gates.txt \
	  openroad -no_init -exit scripts/report_gates.tcl

# The committed feed points must match those of the final grid.
power-sources: $(STAMPS)/finish.done
	@mkdir -p $(REPORTS_OUT)
	BUMP_DB=$(RESULTS)/6_final.odb BUMP_OUT=$(REPORTS_OUT)/power_sources.toml \
	  openroad -no_init -exit scripts/bump_sites.tcl
	diff signoff/power_sources.toml $(REPORTS_OUT)/power_sources.toml

# Rebuilds every result from the committed files, then runs the whole
# sign-off and the project's checks. The views come first, since sign-off
# compares the committed LEF and pin order with the built ones. Sign-off
# then runs in the background (SIGNOFF_ARGS, for example --record -j 10)
# while the project's checks run one after another; its output goes to
# build/signoff/make_signoff.log and is printed when it ends. Not part of
# CI. Each check runs whatever the others gave, and the target fails if
# any of them failed or could not start.
SIGNOFF_ARGS ?=
VIEW_JOBS    ?= 3
SIGNOFF_LOG  := build/signoff/make_signoff.log

signoff: finish
	@failed=""; \
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) views || failed="$$failed views"; \
	mkdir -p $(dir $(SIGNOFF_LOG)); \
	$(SIGNOFF) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & signoff_job=$$!; \
	$(MAKE) --no-print-directory power-sources || failed="$$failed power-sources"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory lockstep || failed="$$failed lockstep"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory final-report || failed="$$failed final-report"; \
	$(MAKE) --no-print-directory clock-report || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory gate-report || failed="$$failed gate-report"; \
	$(MAKE) --no-print-directory -j$(VIEW_JOBS) views-check || failed="$$failed views-check"; \
	wait $$signoff_job || failed="$$failed signoff"; \
	echo "==== signoff"; cat $(SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: passed"

# ------------------------------------------------------------------
# Records
# ------------------------------------------------------------------

.PHONY: picture picture-routed

# The placement picture of the README, from the placed database
picture: $(STAMPS)/place.done
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_PNG=$(CURDIR)/build/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert build/placed.png -resize 640x640 -colors 64 runs/figures/placed.png

# The routed picture of the README, from the final database
picture-routed: $(STAMPS)/finish.done
	LAYOUT_DB=$(RESULTS)/6_final.odb LAYOUT_PNG=$(CURDIR)/build/routed.png LAYOUT_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl
	convert build/routed.png -resize 640x640 -colors 64 runs/figures/routed.png

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

.PHONY: views

# Every view of the final database goes to build/views. The LEF abstract
# and the pin-order file are also committed under views/, and sign-off
# holds each committed copy equal to the one built here ([[rebuilt]] in
# signoff/whipbird_sync.toml). Each openroad session loads one corner and
# runs on one thread, so make -j3 views writes three at a time.
VIEWS        := build/views
VIEW_LOGS    := $(VIEWS)/logs
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/whipbird_sync_$(mode)_$(corner).sdc))
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/whipbird_sync_$(corner).lib $(VIEWS)/whipbird_sync_$(corner)_early.lib)
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/whipbird_sync_$(corner).spef)
VIEW_COPIES  := $(VIEWS)/whipbird_sync.gds $(VIEWS)/whipbird_sync.def $(VIEWS)/whipbird_sync.v \
                $(VIEWS)/pin_order.txt $(VIEW_SPEFS)
VIEW_FILES   := $(VIEW_COPIES) $(VIEWS)/whipbird_sync.lef $(VIEW_SDCS) $(VIEW_LIBS)

VIEW_INPUTS := $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef scripts/corner_libs.tcl
VIEW_ENV    := VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(RESULTS)/6_final.spef \
               PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# A session's log is printed when it fails.
define run_view_session
	@mkdir -p $(VIEW_LOGS)
	$(VIEW_ENV) $(1) openroad -no_init -threads 1 -exit $(2) > $(VIEW_LOGS)/$(notdir $@).log 2>&1 \
	  || { tail -n 30 $(VIEW_LOGS)/$(notdir $@).log; rm -f $@.new; exit 1; }
	mv $@.new $@
endef

views: $(VIEW_FILES) | $(STAMPS)/finish.done

# The finish stage writes the GDS, DEF, netlist and extraction from the
# final database. The kit has one set of extraction rules, so every
# corner's SPEF holds the same parasitics.
$(VIEWS)/whipbird_sync.gds: $(RESULTS)/6_final.gds
$(VIEWS)/whipbird_sync.def: $(RESULTS)/6_final.def
$(VIEWS)/whipbird_sync.v: $(RESULTS)/6_final.v
$(VIEWS)/pin_order.txt: $(RESULTS)/pin_order.txt
$(VIEW_SPEFS): $(RESULTS)/6_final.spef
$(VIEW_COPIES):
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/whipbird_sync.lef: $(RESULTS)/6_final.odb scripts/write_lef.tcl scripts/corner_libs.tcl
	$(call run_view_session,VIEW_LEF=$@.new,scripts/write_lef.tcl)

# Hand-off SDC of each mode and corner. The mean clock arrivals become
# numbers, so that a plain OpenSTA session reads it.
define view_sdc_rule
$(VIEWS)/whipbird_sync_$(1)_$(2).sdc: $(VIEW_INPUTS) constraints/$(1).sdc scripts/handoff_sdc.tcl
	$$(call run_view_session,VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SDC=$$@.new,scripts/handoff_sdc.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_rule,$(mode),$(corner)))))

# Liberty of each corner in func, in a session with that corner alone:
# a late view and an early view, with the block's derates folded in.
define view_lib_rule
$(VIEWS)/whipbird_sync_$(1).lib $(VIEWS)/whipbird_sync_$(1)_early.lib &: $(VIEWS)/whipbird_sync_func_$(1).sdc \
    $(VIEW_INPUTS) scripts/write_liberty.tcl scripts/fold_derates.tcl
	@mkdir -p $(VIEW_LOGS)
	$(VIEW_ENV) VIEW_CORNER=$(1) VIEW_SDC=$$< VIEW_LIB=$(VIEWS)/whipbird_sync_$(1).lib.new \
	  VIEW_LIB_EARLY=$(VIEWS)/whipbird_sync_$(1)_early.lib.new \
	  openroad -no_init -threads 1 -exit scripts/write_liberty.tcl > $(VIEW_LOGS)/whipbird_sync_$(1).lib.log 2>&1 \
	  || { tail -n 30 $(VIEW_LOGS)/whipbird_sync_$(1).lib.log; rm -f $(VIEWS)/whipbird_sync_$(1)*.lib.new; exit 1; }
	mv $(VIEWS)/whipbird_sync_$(1).lib.new $(VIEWS)/whipbird_sync_$(1).lib
	mv $(VIEWS)/whipbird_sync_$(1)_early.lib.new $(VIEWS)/whipbird_sync_$(1)_early.lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lib_rule,$(corner))))

# ------------------------------------------------------------------
# Integrator's check of the views
# ------------------------------------------------------------------

.PHONY: views-check

# The views in build/views are timed in fresh sessions as an integrator
# would read them: the netlist with its SPEF and hand-off SDC, and each
# Liberty view inside a wrapper. Their port timing must come within the
# margin of the block's own, timed on the final database with the
# block's constraints. The margin is close to the 8 ps hold uncertainty
# and about 1% of the clk_core period, so a view that is further off
# could hide a port miss of that size in the chip's timing.
VIEW_CHECK     := $(VIEWS)/check
VIEW_MARGIN_PS := 10

VIEW_FIGURES :=
define view_timing_rule
VIEW_FIGURES += $(VIEW_CHECK)/$(1)_$(2)_$(3).txt
$(VIEW_CHECK)/$(1)_$(2)_$(3).txt: $(4) scripts/view_timing.tcl scripts/corner_libs.tcl
	@mkdir -p $$(@D)
	TIMING_KIND=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$$@.new VIEWS=$(VIEWS) $(VIEW_ENV) \
	  $(5) -no_init -threads 1 -exit scripts/view_timing.tcl > $$@.log 2>&1 \
	  || { tail -n 30 $$@.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_rule,block,$(mode),$(corner),\
  $(VIEW_INPUTS) constraints/$(mode).sdc,openroad))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_rule,netlist,$(mode),$(corner),\
  $(VIEWS)/whipbird_sync.v $(VIEWS)/whipbird_sync_$(corner).spef $(VIEWS)/whipbird_sync_$(mode)_$(corner).sdc,sta))))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_rule,liberty,func,$(corner),\
  $(VIEWS)/whipbird_sync_$(corner).lib $(VIEWS)/whipbird_sync_$(corner)_early.lib $(VIEWS)/whipbird_sync_func_$(corner).sdc \
  tests/cases/views/whipbird_sync_wrapper.v,sta)))

views-check: $(VIEW_FIGURES) scripts/compare_views.tcl
	tclsh scripts/compare_views.tcl $(VIEW_MARGIN_PS) $(VIEW_CHECK)/report.txt $(VIEW_FIGURES)
