export DESIGN_NAME = pcc_slice
export DESIGN_NICKNAME = pcc_slice
export PLATFORM = asap7
export FLOW_DIR = $(FLOW_REPO)/flow

# netlist and constraints (synthesis writes 1_2_yosys.v itself)
export VERILOG_FILES = $(FLOW_REPO)/rtl/pcc_slice.sv
export SDC_FILE = $(FLOW_SDC)

# cells and corners
# LVT comes first, so flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export MACROS = fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export CORNER = WC
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# Synthesis gave 21,270 um2 of cells and macros with a request queue of 63, and repair, ties
# and taps add about 7.5% at placement, so 62% utilization takes a core of about 36,880 um2
# (20,865 um2 with the queue of 40 place at 63.1%). The width is chosen so
# that the top comes to about 2:1 (slice width = height + 17 um with the top's channels and
# spine), in whole sites of 0.054 um, and the height follows in whole rows (681 rows of
# 0.27 um inside the inset).
export DIE_AREA = 0 0 201.96 184.95
export CORE_AREA = 0.54 0.54 201.42 184.41
export FOOTPRINT_TCL = $(FLOW_DIR)/pcc_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/pcc_slice/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pcc_slice/pdn.tcl

# placement
# Chain n runs from scan_in[n] to scan_out[n] on the clock named after it.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export SCAN_CHAINS = 0 clk 1 clk 2 clk 3 clk 4 ring_clk
export POST_RESIZE_TCL = $(FLOW_DIR)/common/repair_place.tcl
export PLACE_DENSITY = 0.68
export DONT_BUFFER_PORTS = 0

# clock tree
# Large SLVT buffers and a skew bound: the builder otherwise spends skew on timing.
# in_valid reaches the root clock gate, which is clocked ahead of the registers by the
# whole gated tree, so the tree's insertion delay comes off that port's budget. LVT
# buffers gave about 260 ps there at SS and missed it.
export PRE_CTS_TCL = $(FLOW_DIR)/pcc_slice/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS = 1
