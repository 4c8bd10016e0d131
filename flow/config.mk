# Vicunex-DAU flow settings

export DAU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export DAU_FLOW := $(DAU_ROOT)/flow

# Design
export DESIGN_NAME = dau_top
export DESIGN_NICKNAME = dau
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(foreach file,$(DAU_RTL),$(abspath $(DAU_ROOT)/$(file)))
export SDC_FILE = $(DAU_ROOT)/constraints/dau_flow.sdc
export DAU_SDC = $(SDC_FILE)
export NUM_CORES ?= 12

# SRAM views
# Liberty from run-time copies that the Makefile makes
SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SRAM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(WORK_HOME)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(SRAM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(WORK_HOME)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# The area script maps the array's wide adders as ripple chains, 4.6 ns
# short on the carry loop; the speed script meets it with fewer cells.
export ABC_AREA = 0
# The flow SDC has no -period of its own for the platform to read: ABC's target is
# design.json's core_clk period, the one place that sets it
export ABC_CLOCK_PERIOD_IN_PS := $(shell python3 -c 'import json, sys; print(round(1000 * next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "core_clk")))' $(DAU_ROOT)/design.json)
ifeq ($(ABC_CLOCK_PERIOD_IN_PS),)
$(error config.mk: no core_clk period in $(DAU_ROOT)/design.json)
endif
export REMOVE_ABC_BUFFERS = 1
# Start Yosys's name counter at ten digits in both synthesis steps. Techmap takes
# gates in name order, and a counter that passes a power of ten inside a module
# reorders them. Other edits can still move the SHA-256 engine (runs/synth_order.rst).
export YOSYS_FLAGS = -v 3 --autoidx 1000000000

# Floorplan
-include $(WORK_HOME)/outline.mk
export MAKE_TRACKS = $(DAU_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(DAU_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(DAU_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(DAU_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(DAU_FLOW)/channels.tcl
export PDN_TCL = $(DAU_FLOW)/pdn.tcl
export DAU_MACRO_HALO = 2.0
export DAU_STRIP = 30.0
export DAU_CHANNEL = 30.0
# Distance of the channel buffers from the stack end and the band edge
export DAU_STACK_BUFFER_GAP = 20.0

# Pins
export PRE_IO_PLACEMENT_TCL = $(DAU_FLOW)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(DAU_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DAU_FLOW)/supply_connect.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.03

# Clock tree
# Leaves of at most 8 registers for the kit's fanout limit. The builder takes the
# largest buffer it is given nearly everywhere, and the root buffer also serves every
# balancing chain, whose outputs were under 0.1 ns of slew with buf_8. buf_2 and buf_4
# with a buf_4 root drew 30% less tree power than with buf_8 (runs/clock_tree.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_4 \
    -sink_clustering_buffer sg13g2_buf_4
# The core_clk tree above the gates is built by flow/clock_tree.tcl; the trunk from the
# pin to the band's centre has a buf_16 every 440 um at most (runs/clock_tree.rst)
export DAU_TRUNK_STEP = 440
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(DAU_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(DAU_FLOW)/post_cts.tcl
export DAU_REPAIR_ITERATIONS = 2000

# Routing
# Signals route on Metal2 to Metal5, and Metal1 serves pin access and the cell rails
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Timing is repaired after the tree and again on the routed design, where extraction
# reads better than the global-route estimate.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(DAU_FLOW)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(DAU_FLOW)/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# The flow's own antenna round after detailed routing finds no site for a diode once
# the fill is in; flow/post_drt.tcl makes room first
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(DAU_FLOW)/post_drt.tcl
# Plain fill only, because the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(DAU_FLOW)/fill.tcl

# Finishing
export SKIP_REPORT_METRICS = 1
