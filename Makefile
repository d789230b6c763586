# =============================================================================
# Makefile
# Physical design builds of Surat-FDI
# =============================================================================
#
# Lane partition fdi_lane, results under build/fdi_lane:
#   lane-synth         synthesis
#   lane-floorplan     floorplan, scan flops, pins, tap cells and power grid
#   lane-place         global and detailed placement, scan chains, setup report
#   lane-cts           clock trees and timing repair
#   lane-route         global and detailed routing
#   lane-final         extraction, final reports and GDS
#   lane-abstract      LEF abstract and Liberty views in build/fdi_lane/views
#   lane-scan-sim      scan shift simulation of the placed netlist
#   lane-check         floorplan and scan rules on the placed partition
#   lane-early         signoff constraints and taps on the placed partition
#   lane-image         picture of the placed partition in runs/
#   lane-image-routed  picture of the routed partition in runs/
#   lane-times         run time of each stage
#   ci-flow            synthesis, floorplan and global placement with the CI checks
#
# A stage is redone only when the content of its inputs changes. Its stamp in
# build/LEVEL/stamps holds a hash of its files and its ORFS variables.

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := lane-place
.NOTPARALLEL:

export TMPDIR    := /tmp
# A recipe that fails leaves no target behind, so a stage that failed after
# an ORFS step wrote its database is redone in full
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

# Settings given to this make stay out of ORFS and its stage hashes
MAKEOVERRIDES :=

# -----------------------------------------------------------------------------
# ORFS
# -----------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# $(call orfs,LEVEL) runs ORFS on flow/LEVEL/config.mk with results in build/LEVEL
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
         WORK_HOME=$(CURDIR)/build/$(1) \
         NUM_CORES=4 \
         DONT_USE_CELLS='$(DONT_USE_CELLS)' \
         OPENROAD_EXE=$(shell command -v openroad) \
         OPENSTA_EXE=$(shell command -v sta) \
         YOSYS_EXE=$(shell command -v yosys)

# $(call stamps,LEVEL) renews the stamps of synth, floorplan and place
stamps = $(call orfs,$(1)) vars PRESERVE_PATHS=1 >/dev/null && \
         python3 flow/common/stage_hash.py \
           build/$(1)/objects/asap7/$(1)/base/vars.sh build/$(1)/stamps \
           --stage synth --stage floorplan --stage place

# -----------------------------------------------------------------------------
# Lane partition
# -----------------------------------------------------------------------------

LANE         := fdi_lane
LANE_RESULTS := build/$(LANE)/results/asap7/$(LANE)/base
LANE_STAMPS  := build/$(LANE)/stamps
LANE_ORFS    := $(call orfs,$(LANE))

LANE_VIEWS   := build/$(LANE)/views

# Hooks that the lane's own hooks source are hashed with their stage
.PHONY: lane-stamps
lane-stamps:
	$(LANE_ORFS) vars PRESERVE_PATHS=1 >/dev/null
	python3 flow/common/stage_hash.py \
	  build/$(LANE)/objects/asap7/$(LANE)/base/vars.sh $(LANE_STAMPS) \
	  --stage synth --stage floorplan \
	  --stage place flow/common/scan_stitch.tcl \
	  --stage cts flow/$(LANE)/report.tcl flow/sdc/$(LANE)_func.sdc \
	    flow/common/scan_stitch.tcl flow/$(LANE)/scan_stitch.tcl \
	  --stage grt flow/$(LANE)/report.tcl \
	  --stage route \
	  --stage final flow/$(LANE)/report.tcl \
	  --stage generate_abstract flow/$(LANE)/abstract.tcl flow/$(LANE)/view_merge.py \
	    flow/sdc/$(LANE)_func.sdc

$(LANE_STAMPS)/synth.sha256 $(LANE_STAMPS)/floorplan.sha256 $(LANE_STAMPS)/place.sha256 \
$(LANE_STAMPS)/cts.sha256 $(LANE_STAMPS)/route.sha256 $(LANE_STAMPS)/final.sha256 \
$(LANE_STAMPS)/generate_abstract.sha256: lane-stamps ;

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth.sha256
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sha256 | $(LANE_RESULTS)/1_synth.odb
	$(LANE_ORFS) do-floorplan

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_STAMPS)/place.sha256 | $(LANE_RESULTS)/2_floorplan.odb
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts.sha256 | $(LANE_RESULTS)/3_place.odb
	$(LANE_ORFS) do-4_1_cts do-4_cts

# Detailed routing takes most of the run and nothing else runs beside it,
# so it gets fourteen of the fifteen cores, pinned so that the result
# repeats. At eight threads the whole release took longer than a session.
$(LANE_RESULTS)/5_route.odb: $(LANE_STAMPS)/route.sha256 | $(LANE_RESULTS)/4_cts.odb
	$(LANE_ORFS) NUM_CORES=14 do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LANE_RESULTS)/6_final.gds: $(LANE_STAMPS)/final.sha256 | $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# One session a corner, so that each view has its own corner's arcs
$(LANE_VIEWS)/$(LANE).lef: $(LANE_STAMPS)/generate_abstract.sha256 | $(LANE_RESULTS)/6_final.gds
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(LANE_VIEWS) $(LANE_ORFS) run \
	    RUN_SCRIPT=$(CURDIR)/flow/$(LANE)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner; \
	done

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-abstract
lane-synth:     $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place:     $(LANE_RESULTS)/3_place.odb
lane-cts:       $(LANE_RESULTS)/4_cts.odb
lane-route:     $(LANE_RESULTS)/5_route.odb
lane-final:     $(LANE_RESULTS)/6_final.gds
lane-abstract:  $(LANE_VIEWS)/$(LANE).lef

# The placed netlist by default. LANE_SCAN_NETLIST can name another, such as
# the final one or a patched copy.
LANE_SCAN_NETLIST ?= $(LANE_RESULTS)/3_place.odb.v

$(LANE_RESULTS)/3_place.odb.v: $(LANE_RESULTS)/3_place.odb
	$(LANE_ORFS) 3_place.odb.v

.PHONY: lane-scan-sim
lane-scan-sim: $(LANE_SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $< --work build/$(LANE)/scan_shift

.PHONY: lane-check
lane-check: $(LANE_RESULTS)/3_place.odb
	CHECK_ODB=$(CURDIR)/$< $(LANE_ORFS) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

.PHONY: lane-early
lane-early: $(LANE_RESULTS)/3_place.odb
	signoff run signoff/$(LANE).toml --early $< --out build/$(LANE)/early

.PHONY: lane-image
lane-image: $(LANE_RESULTS)/3_place.odb
	$(LANE_ORFS) 3_place.odb.def
	klayout -zz -r flow/common/save_image.py \
	  -rd def_file=$(LANE_RESULTS)/3_place.odb.def \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	  -rd image=runs/$(LANE)_placed.png -rd width=1000 -rd height=500

.PHONY: lane-image-routed
lane-image-routed: $(LANE_RESULTS)/6_final.gds
	klayout -zz -r flow/common/routed_image.py \
	  -rd gds=$< -rd image=runs/$(LANE)_routed.png -rd width=1000 -rd height=500

.PHONY: lane-times
lane-times:
	$(LANE_ORFS) elapsed

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# A patched copy of either SDC or of the database can be checked in their place
CI_ODB       := $(LANE_RESULTS)/3_3_place_gp.odb
CI_FUNC_SDC  := flow/sdc/$(LANE)_func.sdc
CI_SHIFT_SDC := flow/sdc/$(LANE)_shift.sdc

.PHONY: ci-flow
ci-flow: $(LANE_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(CURDIR)/$(CI_ODB) CHECK_SDC=$(CURDIR)/$(CI_FUNC_SDC) CHECK_MODE=func \
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func
	CHECK_ODB=$(CURDIR)/$(CI_ODB) CHECK_SDC=$(CURDIR)/$(CI_SHIFT_SDC) CHECK_MODE=shift \
	  $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift

-include flow/fdi_top/top.mk
-include flow/ci.mk
-include flow/signoff.mk
-include flow/views.mk
