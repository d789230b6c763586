# =============================================================================
# top.mk
# Make targets of the fdi_top level
# =============================================================================

TOP         := fdi_top
TOP_RESULTS := build/$(TOP)/results/asap7/$(TOP)/base
TOP_REPORTS := build/$(TOP)/reports/asap7/$(TOP)/base
TOP_STAMPS  := build/$(TOP)/stamps
TOP_ORFS    := $(call orfs,$(TOP))

# -----------------------------------------------------------------------------
# Stage stamps
# -----------------------------------------------------------------------------

# A stage is redone only when the content of its inputs changes. ORFS lists
# the DEF, GDS and OASIS files already in the results folder, so those lists
# are blanked in the dump, or a picture or the GDS would redo synthesis.
TOP_VARS := build/$(TOP)/objects/asap7/$(TOP)/base/vars.sh

.PHONY: top-stamps
top-stamps:
	$(TOP_ORFS) vars PRESERVE_PATHS=1 RESULTS_DEF= RESULTS_GDS= RESULTS_OAS= >/dev/null
	python3 flow/common/stage_hash.py $(TOP_VARS) $(TOP_STAMPS) \
	  --stage synth --stage floorplan flow/$(TOP)/scan_swap.tcl \
	  --stage place flow/common/scan_stitch.tcl flow/$(TOP)/port_buffers.tcl \
	  --stage cts flow/$(TOP)/report.tcl flow/sdc/$(TOP)_func.sdc flow/sdc/$(TOP)_shift.sdc \
	    flow/$(TOP)/cts_shift.tcl flow/$(TOP)/sram_feed.tcl flow/common/scan_stitch.tcl \
	    flow/$(TOP)/scan_stitch.tcl flow/$(TOP)/cts_leaf.tcl flow/$(TOP)/eco_procs.tcl \
	  --stage grt flow/$(TOP)/report.tcl flow/$(TOP)/grt_shift.tcl flow/$(TOP)/sram_crossing.tcl \
	    flow/$(TOP)/port_buffers.tcl flow/$(TOP)/grt_fresh.tcl \
	  --stage route \
	  --stage final flow/$(TOP)/report.tcl flow/common/final_report.tcl flow/$(TOP)/vt_swap.tcl
	python3 flow/common/stage_hash.py $(TOP_VARS) $(TOP_STAMPS)/congestion \
	  --stage synth --stage floorplan flow/$(TOP)/scan_swap.tcl \
	  --stage place flow/common/scan_stitch.tcl flow/$(TOP)/port_buffers.tcl \
	  --stage grt flow/$(TOP)/global_route.tcl

$(TOP_STAMPS)/synth.sha256 $(TOP_STAMPS)/floorplan.sha256 $(TOP_STAMPS)/place.sha256 \
$(TOP_STAMPS)/cts.sha256 $(TOP_STAMPS)/grt.sha256 $(TOP_STAMPS)/route.sha256 \
$(TOP_STAMPS)/final.sha256 $(TOP_STAMPS)/congestion/grt.sha256: top-stamps ;

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha256
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha256 | $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha256 | $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place

# The tree and the functional repair, then a session in shift mode that
# aligns the hclk and rx trees to core_clk's and repairs shift hold, then a
# session at TT that splits the leaves whose clock slew would reach the
# limit (cts_leaf.tcl)
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha256 | $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-4_1_cts
	SHIFT_INPUT=$(CURDIR)/$(TOP_RESULTS)/4_1_cts.odb SHIFT_OUTPUT=$(CURDIR)/$(TOP_RESULTS)/4_2_cts_shift.odb \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/cts_shift.tcl RUN_LOG_NAME_STEM=4_2_cts_shift
	LEAF_INPUT=$(CURDIR)/$(TOP_RESULTS)/4_2_cts_shift.odb LEAF_OUTPUT=$(CURDIR)/$(TOP_RESULTS)/4_3_cts_leaf.odb \
	SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	LANE_ABSTRACT=$(or $(LANE_ABSTRACT),$(CURDIR)/$(LANE_VIEWS)) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/cts_leaf.tcl RUN_LOG_NAME_STEM=4_3_cts_leaf
	cp $(TOP_RESULTS)/4_3_cts_leaf.odb $@

# Global route and the functional repair, then a session in shift mode that
# repairs shift hold on global-route parasitics, then a session that reads
# slew and shift hold on the fresh route that detailed routing follows and
# repairs them there. Global route stops here so that its timing and
# congestion can be read before detailed routing starts.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt.sha256 | $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt
	SHIFT_INPUT=$(CURDIR)/$@ SHIFT_OUTPUT=$(CURDIR)/$(TOP_RESULTS)/5_1_grt_shift.odb \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/grt_shift.tcl RUN_LOG_NAME_STEM=5_1_grt_shift
	FRESH_INPUT=$(CURDIR)/$(TOP_RESULTS)/5_1_grt_shift.odb FRESH_OUTPUT=$(CURDIR)/$(TOP_RESULTS)/5_1_grt_fresh.odb \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/grt_fresh.tcl RUN_LOG_NAME_STEM=5_1_grt_fresh
	cp $(TOP_RESULTS)/5_1_grt_fresh.odb $@

# Detailed routing is most of the top's run, so it gets fourteen threads,
# pinned so that the result repeats. The partition's sign-off runs end
# before the top's detailed routing starts, so the cores are free.
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sha256 | $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) NUM_CORES=14 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The swaps of threshold voltage are chosen in a session of their own on
# the routed database (vt_swap.tcl) and applied in the final report
$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.sha256 | $(TOP_RESULTS)/5_route.odb
	VT_SWAP_INPUT=$(CURDIR)/$(TOP_RESULTS)/5_route.odb VT_SWAP_SDC=$(CURDIR)/$(TOP_RESULTS)/5_route.sdc \
	  VT_SWAP_LIST=$(CURDIR)/$(TOP_RESULTS)/6_vt_swap.tcl \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/vt_swap.tcl RUN_LOG_NAME_STEM=6_0_vt_swap
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# -----------------------------------------------------------------------------
# ECO on the routed top
# -----------------------------------------------------------------------------

# Two sessions on the routed database, one for each mode's SDC, then the
# routing of the changes and the stock final steps, in the variant eco. The
# stamp covers the scripts, both SDCs and the routed top's own stamp.
ECO_RESULTS := build/$(TOP)/results/asap7/$(TOP)/eco
ECO_STAMP   := $(TOP_STAMPS)/eco.sha256
ECO_INPUTS  := flow/$(TOP)/eco_load.tcl flow/$(TOP)/eco_procs.tcl flow/$(TOP)/eco_shift.tcl flow/$(TOP)/eco_func.tcl \
               flow/$(TOP)/report.tcl flow/sdc/$(TOP)_func.sdc flow/sdc/$(TOP)_shift.sdc
ECO_ORFS    := $(TOP_ORFS) FLOW_VARIANT=eco

.PHONY: top-eco-stamp
top-eco-stamp: $(TOP_STAMPS)/final.sha256
	mkdir -p $(ECO_RESULTS)
	cat $(ECO_INPUTS) $(TOP_STAMPS)/final.sha256 | sha256sum > $(ECO_STAMP).new
	if cmp -s $(ECO_STAMP).new $(ECO_STAMP); then rm $(ECO_STAMP).new; else mv $(ECO_STAMP).new $(ECO_STAMP); fi

$(ECO_STAMP): top-eco-stamp ;

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMP) | $(TOP_RESULTS)/6_final.gds
	ECO_INPUT=$(CURDIR)/$(TOP_RESULTS)/6_final.odb ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef \
	ECO_SDC=$(CURDIR)/flow/sdc/$(TOP)_shift.sdc ECO_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/6_eco_shift.odb \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/eco_shift.tcl RUN_LOG_NAME_STEM=6_eco_shift
	ECO_INPUT=$(CURDIR)/$(ECO_RESULTS)/6_eco_shift.odb ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef \
	ECO_SDC=$(CURDIR)/flow/sdc/$(TOP)_func.sdc ECO_OUTPUT=$(CURDIR)/$(ECO_RESULTS)/5_route.odb \
	  $(ECO_ORFS) NUM_CORES=12 run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/eco_func.tcl RUN_LOG_NAME_STEM=6_eco_func
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: top-eco
top-eco: $(ECO_RESULTS)/6_final.gds

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
top-synth:     $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_RESULTS)/3_place.odb
top-cts:       $(TOP_RESULTS)/4_cts.odb
top-grt:       $(TOP_RESULTS)/5_1_grt.odb
top-route:     $(TOP_RESULTS)/5_route.odb
top-final:     $(TOP_RESULTS)/6_final.gds

# Hand-off views of the top, one session a corner like the partition's
TOP_VIEWS := build/$(TOP)/views

.PHONY: top-abstract
top-abstract: $(TOP_RESULTS)/6_final.gds
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS) \
	  SRAM_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	  LANE_ABSTRACT=$(CURDIR)/$(LANE_VIEWS) \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner; \
	done

# -----------------------------------------------------------------------------
# Placement congestion
# -----------------------------------------------------------------------------

# Global route of the placed top, with midline crossings and pictures. The
# pictures are cut to 64 colours to stay small.
$(TOP_RESULTS)/3_place_grt.odb: $(TOP_STAMPS)/congestion/grt.sha256 | $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/global_route.tcl \
	  RUN_LOG_NAME_STEM=3_7_global_route
	convert $(TOP_REPORTS)/fdi_top_placed.png -colors 64 runs/fdi_top_placed.png
	convert $(TOP_REPORTS)/fdi_top_congestion.png -colors 64 runs/fdi_top_congestion.png

.PHONY: top-congestion
top-congestion: $(TOP_RESULTS)/3_place_grt.odb

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Bump feed points for the [power] table of signoff/fdi_top.toml, written to
# bumps.toml among the reports
.PHONY: top-bumps
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(TOP)/bumps.tcl RUN_LOG_NAME_STEM=bumps

.PHONY: top-early
top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/$(TOP).toml --early $< --out build/$(TOP)/early

.PHONY: top-times
top-times:
	$(TOP_ORFS) elapsed

# Picture of the routed top in runs/, M2 to M5 of the top cell
.PHONY: top-image-routed
top-image-routed: $(TOP_RESULTS)/6_final.gds
	klayout -zz -r flow/common/routed_image.py \
	  -rd gds=$< -rd image=runs/$(TOP)_routed.png -rd width=600 -rd height=850

# Small picture of the final top in runs/, macros and cells by module
.PHONY: top-image-small
top-image-small: $(TOP_RESULTS)/6_final.gds
	klayout -zz -r flow/common/floorplan_image.py \
	  -rd def_file=$(TOP_RESULTS)/6_final.def \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(or $(LANE_ABSTRACT),build/fdi_lane/views)/fdi_lane.lef" \
	  -rd image=runs/$(TOP)_small.png -rd width=420 -rd height=600

# Picture of the placed top in runs/, cells coloured by unit
.PHONY: top-image
top-image: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) 3_place.odb.def
	klayout -zz -r flow/common/save_image.py -rd level=$(TOP) \
	  -rd def_file=$(TOP_RESULTS)/3_place.odb.def \
	  -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(or $(LANE_ABSTRACT),build/fdi_lane/views)/fdi_lane.lef" \
	  -rd image=runs/$(TOP)_placed.png -rd width=600 -rd height=800
