# ============================================================================
# Makefile
# Implementation flow for tlpchk over ORFS
# ============================================================================

ROOT     := $(CURDIR)
DESIGN   ?= $(ROOT)/design.json
FLOW_DIR ?= $(ROOT)/build/flow
STAMPS   := $(FLOW_DIR)/stamps
RESULTS  := $(FLOW_DIR)/results/asap7/tlpchk/base
REPORTS  := $(FLOW_DIR)/reports/asap7/tlpchk/base
LOGS     := $(FLOW_DIR)/logs/asap7/tlpchk/base
THREADS  := 8

# Detailed routing runs alone on the machine, so it takes 14 of its 15 cores.
# Its result repeats exactly at that count.
ROUTE_THREADS := 14
CHECK_STAGE ?= 3_3_place_gp

# The platform sets its own list, so the whole list is given here. DFFHQx4 has
# no scan twin, and the negative-edge flops are never wanted. SDFH stays free
# so that the resizer can size the scan flops after the swap. Synthesis cannot
# map to it, because its scan mux is not a plain flop.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQ* DFFASRHQN*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
        DESIGN_CONFIG=$(ROOT)/flow/config.mk TLPCHK_ROOT=$(ROOT) TLPCHK_DESIGN=$(DESIGN) WORK_HOME=$(FLOW_DIR) \
        NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

export TMPDIR := /tmp

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage is redone when the hash over its inputs, its settings and the stage
# before it changes. File dates are not used, because a fresh checkout gives
# every file a new date.
RTL_FILES      = $(if $(wildcard $(DESIGN)),$(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))))
SETTINGS       = $(DONT_USE) $(THREADS) $(FLOW_HOME)
SYNTH_INPUTS   = $(DESIGN) $(RTL_FILES) $(wildcard flow/asap7/*.v)
FLOOR_INPUTS   = flow/tlpchk/setup.tcl flow/tlpchk/floorplan.tcl flow/tlpchk/scan.tcl flow/tlpchk/pin_tracks.tcl \
                 $(wildcard flow/lib/*.tcl) \
                 $(wildcard constraints/*.sdc) \
                 $(FANOUT_INPUTS)
PLACE_INPUTS   = flow/tlpchk/setup.tcl flow/tlpchk/place.tcl flow/tlpchk/scan.tcl $(wildcard flow/lib/*.tcl)
CLOCK_INPUTS   = flow/tlpchk/setup.tcl flow/tlpchk/clock.tcl flow/tlpchk/clock_repair.tcl $(wildcard flow/lib/*.tcl) $(wildcard constraints/*.sdc)
ROUTE_INPUTS   = flow/tlpchk/global_route.tcl $(wildcard flow/lib/*.tcl)

# From the clock tree on, the flow repairs setup at the slow corner and hold
# at the fast one in the same session.
LATE_CORNERS   = CORNERS='slow fast'

# Each stage hashes only its own section of the ORFS configuration, so that a
# placement setting does not send the design back to synthesis.
config_section = sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' flow/config.mk

# Stage name, its inputs, the stage before it, its output, the command, and
# the command that prints its configuration section
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { for file in $(2); do sha256sum < $$file; done; echo '$(SETTINGS)'; $(6); \
	            cat $(STAMPS)/$(3).hash 2>/dev/null; } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1).hash 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(notdir $(4)) kept"; \
	else \
	    rm -f $(STAMPS)/$(1).hash && $(5) && echo $$hash > $(STAMPS)/$(1).hash; \
	fi
endef

.PHONY: synth floorplan place global-place clock global-route route final feed-points signoff ci-flow check-floorplan check-floorplan-selftest check-flow-selftest check-pin-tracks-selftest picture

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	@test -f $(DESIGN) || { echo "synth: $(DESIGN) is missing"; exit 1; }
	$(call stage,synth,$(SYNTH_INPUTS),none,$(RESULTS)/1_synth.odb,\
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth,\
	  $(call config_section,Sources,Floorplan))
	@awk '$$NF == "cells" { print "synth: " $$1 " cells" } $$3 ~ /^DFF/ { flops += $$1 } $$3 ~ /^ICG/ { gates += $$1 } \
	      /Chip area/ { print "synth: " $$NF " um2 with macros" } \
	      END { print "synth: " flops " flops, " gates " clock gates" }' $(REPORTS)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# FANOUT_TREES = 1 rebuilds the deep synthesis fan-out trees as balanced
# trees after the floorplan (run place_trees). It is off in the main line,
# and the stage hash takes in its script only when it is on.
FANOUT_TREES  ?= 0
FANOUT_INPUTS  = $(if $(filter 1,$(FANOUT_TREES)),flow/tlpchk/fanout_trees.tcl)
FANOUT_STEP    = $(if $(filter 1,$(FANOUT_TREES)),&& $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/tlpchk/fanout_trees.tcl RUN_LOG_NAME_STEM=2_fanout_trees)

floorplan: synth
	$(call stage,floorplan,$(FLOOR_INPUTS),synth,$(RESULTS)/2_floorplan.odb,\
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/tlpchk/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan $(FANOUT_STEP),\
	  $(call config_section,Floorplan,Placement))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global-place: floorplan
	$(call stage,global-place,$(PLACE_INPUTS),floorplan,$(RESULTS)/3_3_place_gp.odb,\
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,\
	  $(call config_section,Placement,Clock tree))

place: global-place
	$(call stage,place,$(PLACE_INPUTS),global-place,$(RESULTS)/3_place.odb,\
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,\
	  $(call config_section,Placement,Clock tree))

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

clock: place
	$(call stage,clock,$(CLOCK_INPUTS),place,$(RESULTS)/4_cts.odb,\
	  $(ORFS) $(LATE_CORNERS) run RUN_SCRIPT=$(ROOT)/flow/tlpchk/clock.tcl RUN_LOG_NAME_STEM=4_1_cts && \
	  $(ORFS) $(LATE_CORNERS) do-4_cts,\
	  $(call config_section,Clock tree,Routing))

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global-route: clock
	$(call stage,global-route,$(ROUTE_INPUTS),clock,$(RESULTS)/5_1_grt.odb,\
	  $(ORFS) $(LATE_CORNERS) run RUN_SCRIPT=$(ROOT)/flow/tlpchk/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt,\
	  $(call config_section,Routing,Finishing))

route: global-route
	$(call stage,route,$(ROUTE_INPUTS),global-route,$(RESULTS)/5_route.odb,\
	  $(ORFS) $(LATE_CORNERS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
	  $(call config_section,Routing,Finishing); echo $(ROUTE_THREADS))

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

final: route
	$(call stage,final,$(ROUTE_INPUTS),route,$(RESULTS)/6_final.gds,\
	  $(ORFS) $(LATE_CORNERS) do-finish && $(ORFS) do-gds,\
	  $(call config_section,Finishing,End))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The block is one flat level, so there is no flat timing across a hierarchy
# to add. Every check runs, even after one has failed, so that each miss is
# printed. The command's verdict comes first.
# The IR-drop feed points follow the straps of the floorplan. A changed file
# is a change to commit with the floorplan that made it.
feed-points:
	openroad -python -no_init -no_splash -exit scripts/feed_points.py \
	  --odb $(RESULTS)/2_floorplan.odb --out signoff/feed_points.toml

# The sign-off runs alone on the machine once the flow has ended. The
# project's own reports are short, so they run first and their figures
# stand even when the long sign-off run is cut off.
SIGNOFF_CORES := 14

signoff: final feed-points
	@status=0; \
	for check in clock-report cell-report xcheck walk-proof walk-proof-selftest scan-shift scan-shift-selftest reports-selftest; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	signoff run signoff/tlpchk.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_WORK)/tlpchk || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# In CI the placed database is the func check's legalized copy of global
# placement.
CHECK_ODB ?= $(RESULTS)/$(CHECK_STAGE).odb

check-floorplan:
	python3 scripts/check_floorplan.py --setup flow/tlpchk/setup.tcl \
	  --floorplan $(RESULTS)/2_floorplan.odb --odb $(CHECK_ODB)

# The bad case must fail on exactly the checks that it lists.
check-floorplan-selftest:
	python3 scripts/check_floorplan.py --setup flow/tlpchk/setup.tcl --case tests/cases/floorplan_bad.json --selftest

# A macro moved 6 nm off its row must stop the pin track check.
check-pin-tracks-selftest:
	@TLPCHK_ROOT=$(ROOT) CHECK_ODB=$(RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit \
	  tests/cases/pin_tracks_shift.tcl > $(FLOW_DIR)/pin_tracks_selftest.log 2>&1 \
	  && { echo "selftest: the shifted macro passed the pin track check"; exit 1; }; \
	grep -q "FLW-0910" $(FLOW_DIR)/pin_tracks_selftest.log \
	  || { echo "selftest: no FLW-0910 in $(FLOW_DIR)/pin_tracks_selftest.log"; exit 1; }
	@echo "selftest: the shifted macro failed the pin track check, as expected"

# The damaged database and the faulty SDC must fail each of the four kinds
# of check, and the run must stop.
CHECK_FAULTS = 'FAIL sdc: get_ports eg_spare matches nothing' 'FAIL constrained: unconstrained endpoints in func' \
               'FAIL macro: .* is not inside the core' 'FAIL supply: 1 supply pins on no net'

check-flow-selftest:
	@mkdir -p $(FLOW_DIR)
	@CHECK_MODE=func CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(ROOT)/tests/cases/check_bad.sdc \
	  CHECK_DAMAGE=$(ROOT)/tests/cases/check_bad.tcl \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/tlpchk/check.tcl RUN_LOG_NAME_STEM=ci_check_bad \
	  > $(FLOW_DIR)/check_selftest.log 2>&1 && { echo "selftest: the damaged database passed"; exit 1; }; \
	for fault in $(CHECK_FAULTS); do \
	  grep -q "$$fault" $(FLOW_DIR)/check_selftest.log || { echo "selftest: no line '$$fault'"; exit 1; }; \
	done
	@echo "selftest: the damaged database failed every kind of check, as expected"

# The early sign-off reads the placed database, so it sees the stitched
# chains and the port buffers.
ci-flow: global-place
	@start=$$(date +%s); \
	for mode in func shift flow; do \
	  CHECK_MODE=$$mode CHECK_STAGE=$(CHECK_STAGE) \
	    $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/tlpchk/check.tcl RUN_LOG_NAME_STEM=ci_check_$$mode || exit 1; \
	done; \
	signoff run signoff/tlpchk.toml -j $(THREADS) --early $(RESULTS)/$(CHECK_STAGE).odb --out $(FLOW_DIR)/so_early || exit 1; \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest CHECK_ODB=$(RESULTS)/$(CHECK_STAGE)_legal.odb || exit 1; \
	$(MAKE) --no-print-directory check-pin-tracks-selftest || exit 1; \
	echo "ci-flow: checks took $$(( $$(date +%s) - start )) s"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 3_place
PICTURE       ?= runs/layout_place.png

picture:
	openroad -no_init -no_splash -exit -python scripts/layout_picture.py \
	  --odb $(RESULTS)/$(PICTURE_STAGE).odb --image $(PICTURE) --width 800

# ----------------------------------------------------------------------------
# Model, function checks and CI
# ----------------------------------------------------------------------------

# The report and scan scripts read the results of this flow folder.
REPORT_RESULTS ?= $(RESULTS)
SCAN_NETLIST   ?= $(RESULTS)/6_final.v
SCAN_CHAINS    ?= $(FLOW_DIR)/scan/chains.txt

include scripts/ci.mk
include scripts/reports.mk
include scripts/scan.mk
include scripts/handoff.mk
