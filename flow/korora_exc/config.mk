# Korora-EXC top (korora_exc) on ORFS asap7, with eight placed slices

export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export LEVEL_DIR = $(PROJECT_ROOT)/flow/korora_exc

export PLATFORM = asap7
export DESIGN_NAME = korora_exc
export DESIGN_NICKNAME = korora_exc

# sources
# The slice is read as its views, so its own module is left out and its units go unused.
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) $(PROJECT_ROOT)/flow/common/design_files.py $(PROJECT_ROOT)/designs/korora_exc.json rtl/korora_slice.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/korora_exc.sdc
export KORORA_SDC = $(SDC_FILE)

export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/korora_slice/views
export FAKERAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export FAKERAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(FAKERAM_LEFS) $(SLICE_VIEWS)/korora_slice.lef
export ADDITIONAL_LIBS = $(FAKERAM_LIBS) $(SLICE_VIEWS)/korora_slice_slow.lib
export SLICE_GDS ?= $(PROJECT_ROOT)/build/korora_slice/results/asap7/korora_slice/base/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM_LIBS) $(SLICE_VIEWS)/korora_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM_LIBS) $(SLICE_VIEWS)/korora_slice_fast.lib
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl

# synthesis
export ASAP7_USE_VT ?= LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# floorplan
# Four slices of 139 um in a row with channels just under 12 um and 5 um to either edge, and
# two rows of 210 um around a 90 um spine.
export DIE_AREA = 0 0 601.888 520
export CORE_AREA = 0.54 0.54 601.348 519.46
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
# ABC's buffers go at the floorplan, where the stock flow would size without wires, and the
# repair after placement buffers by distance instead.
export REMOVE_ABC_BUFFERS = 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# placement
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place.tcl
# Repair buffers that land beside the slices are moved to the spine or the middle channel.
export DETAIL_PLACEMENT_ARGS = -max_displacement 300
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/repair.tcl
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# timing repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl

# routing
# Setup repair after global routing, bounded to the worst 5% of the negative slack. Unbounded,
# it stalled on the paths that the tree step could not mend. route_pre.tcl leaves hold to the
# post-route ECO.
export SKIP_INCREMENTAL_REPAIR = 0
# what the tree step's restitch left driving nothing goes before global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_pre.tcl

# ports that the flow's constraints hold at 0, whose nets the design repairs buffer
export KORORA_CASE_PORTS = test_mode

# views for integration
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FAKERAM_LIBS) $(SLICE_VIEWS)/korora_slice_typical.lib
export VIEW_STAGE ?= 6_final
export VIEW_DIR = $(WORK_HOME)/views

# final report
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_pre.tcl
