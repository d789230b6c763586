# =============================================================================
# config.mk
# ORFS settings of the fdi_top level
# =============================================================================

export PLATFORM         = asap7
export DESIGN_NAME      = fdi_top
export DESIGN_NICKNAME  = fdi_top

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(TOP_ROOT)/flow/fdi_top

# The partition's abstract comes from its own run. Set LANE_ABSTRACT in the
# environment to place the top against another copy of the views.
LANE_ABSTRACT ?= $(TOP_ROOT)/build/fdi_lane/views

SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The partition is read from its Liberty view alone, as a black box, so none
# of its RTL is listed here.
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/rtl/, \
                         fdi_pkg.sv \
                         fdi_marker_pkg.sv \
                         fdi_sync.sv \
                         fdi_reset_sync.sv \
                         fdi_clock_gate.sv \
                         fdi_clock_mux.sv \
                         fdi_sram_128x64.sv \
                         fdi_deskew.sv \
                         fdi_reorder.sv \
                         fdi_deinterleave.sv \
                         fdi_error_counters.sv \
                         fdi_ahb_regs.sv \
                         fdi_top.sv)
export SDC_FILE      = $(TOP_ROOT)/flow/sdc/fdi_top_func.sdc

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) is slow at 1 GHz, so ABC maps the adders.
export ADDER_MAP_FILE =

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT
export CORNER       = WC

# The partition's layout is merged from its own final GDS
LANE_GDS ?= $(TOP_ROOT)/build/fdi_lane/results/asap7/fdi_lane/base/6_final.gds

export ADDITIONAL_LEFS = $(SRAM_LEF) $(LANE_ABSTRACT)/fdi_lane.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(LANE_ABSTRACT)/fdi_lane_slow.lib
export ADDITIONAL_GDS  = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# -----------------------------------------------------------------------------
# Timing corners for repair
# -----------------------------------------------------------------------------

# The SRAM has a typical view only, so it stands in both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_ABSTRACT)/fdi_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(LANE_ABSTRACT)/fdi_lane_fast.lib

# Hold at the partition pins is judged against the routed partition's own
# views, which are within a few ps of flat timing. Most repaired endpoints
# are scan inputs between neighbouring flops, so a larger margin mostly adds
# buffers there.
export HOLD_SLACK_MARGIN = 8

# Slew is repaired to 15% under the limit. Repaired to the limit itself, 13
# pins read up to 0.337 ns against 0.32 ns once extracted.
export SLEW_MARGIN = 15

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The width is set by the first placement for 46% utilization of the core
# less the partitions (478 x 0.432 um, with the partitions 127.008 um wide).
# The core is
# 1,066 rows tall and starts 2.16 um up, so the partitions stacked from its
# south edge sit on a grid of whole rows and M4 tracks and fill it.
export DIE_AREA  = 0 0 206.496 292.14
export CORE_AREA = 1.08 2.16 205.416 289.98

export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS     = $(TOP_FLOW)/pins.tcl
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl

# Rows stop 0.54 um short of every macro, which leaves the write channel and
# the SRAM-pair pockets wide enough for buffers.
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(TOP_FLOW)/resize_setup.tcl
export POST_RESIZE_TCL       = $(TOP_ROOT)/flow/common/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# LVT buffers only, like the flops. The tree gets no rule of its own here,
# because cts.tcl puts one on every clock net once timing is repaired. The
# partitions' views carry their own insertion, which the tree builder
# balances the register tree against.
#
# Left to itself, the tree builder clusters the registers by its sink
# buffer's capacitance limit: 455 leaves of 6 to 10 registers for the
# register tree, balanced by 1,045 dummy loads (release-6). Clusters of up
# to 30 registers within 50 um took 150 leaves, about 1.5 points of utilization
# less at the tree stage, and no worse timing (top-tree-1). The dummy loads
# left then balance little (register skew 80.2 ps against 80.3 ps at SS
# without them, top-tree-2), so they are barred.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                  -root_buf BUFx12_ASAP7_75t_L -apply_ndr none \
                  -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
                  -dont_use_dummy_load

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW)/cts_setup.tcl
export POST_CTS_TCL           = $(TOP_FLOW)/cts.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------

# Ahead of the final database, the threshold-voltage swaps that
# vt_swap.tcl listed repair the last slew and hold misses of the routed
# layout (top.mk)
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/final_swap_apply.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
