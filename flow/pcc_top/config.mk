export DESIGN_NAME = pcc_top
export DESIGN_NICKNAME = pcc_top
export PLATFORM = asap7
export FLOW_DIR = $(FLOW_REPO)/flow
export SLICE_VIEWS = $(FLOW_REPO)/build/flow/pcc_slice/views

# netlist and constraints (synthesis writes 1_2_yosys.v itself)
export VERILOG_FILES = $(FLOW_REPO)/rtl/pcc_top.sv
export SDC_FILE = $(FLOW_SDC)

# cells, the hardened slice and corners
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/pcc_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/pcc_slice_typ.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/pcc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/pcc_slice_fast.lib
export CORNER = WC
# The slice's own GDS is merged once it is streamed, and until then its cell stays empty.
# The memories inside it have no layout of their own in the platform.
export ADDITIONAL_GDS = $(wildcard $(FLOW_REPO)/build/flow/pcc_slice/results/6_final.gds)
export GDS_ALLOW_EMPTY = pcc_slice|fake.*

# floorplan
# Two rows of four slices with 12 um channels and a 40 um spine between the rows. The
# outline follows from the slice's own, 4 x 201.96 + 5 x 12 by 2 x 184.95 + 40 + 2 x 12,
# with a core 1.08 um inside the die so that the rails stay off its edge. The width is
# rounded up to 0.432 um (sites and M5 tracks) and the core height to whole rows.
export DIE_AREA = 0 0 867.888 436.32
export CORE_AREA = 1.08 1.08 866.808 435.24
export SLICE_CHANNEL = 12
export SPINE_HEIGHT = 40
export FOOTPRINT_TCL = $(FLOW_DIR)/pcc_top/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/pcc_top/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pcc_top/pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/pcc_top/layers.tcl

# placement
# The slices' chains pass through the top from scan_in to scan_out in the RTL. The top's
# own flops form chains 40 and 41 on clk and 42 on ring_clk, stitched by location, and
# scan_en gets a buffer tree by location after the last global placement.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/pcc_top/scan.tcl
export SCAN_CHAINS = 40 clk 41 clk 42 ring_clk
export PRE_RESIZE_TCL = $(FLOW_DIR)/pcc_top/pre_resize.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/common/repair_place.tcl
export PLACE_DENSITY = 0.60

# clock tree
# The trunks and their H-trees to the slice pins are built by script and kept. The tree
# builder grows the register taps below them, and the registers are then matched to the
# slices' own insertion.
export PRE_CTS_TCL = $(FLOW_DIR)/pcc_top/clock_trunk.tcl
# The buffers are SLVT as in the slices, so that both trees keep their ratio across the
# corners.
export CTS_ARGS = -max_skew 20 \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/pcc_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# routing: signals on M1 to M7, power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS = 1
