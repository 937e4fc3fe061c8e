# Layout flow settings

export DESIGN_NAME = mce
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# Synthesized netlist and constraints
export SYNTH_NETLIST_FILES ?= $(abspath build/mce/synth/mce.v)
export SDC_FILE ?= $(abspath constraints/mce_func.sdc)

# SRAM views at both corners
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan
# The outline is frozen at the RTL freeze. It came from 53% starting
# utilization at a height of a quarter of the width: 527,326 um2 of synthesized
# cells and 1,203,010 um2 of macros over a core of 3,613.92 x 903.42 um.
export DIE_AREA = 0 0 3634.080 926.100
export CORE_AREA = 10.080 11.340 3624.000 914.760
export CORE_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(abspath flow/floorplan.tcl)
export MAKE_TRACKS = $(abspath flow/tracks.tcl)
export FASTROUTE_TCL = $(abspath flow/fastroute.tcl)
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan flops
export POST_FLOORPLAN_TCL = $(abspath flow/scan_swap.tcl)

# Macros
export MACRO_PLACEMENT_TCL = $(abspath flow/macros.tcl)
export MACRO_PLACE_HALO = 10 20

# Power grid
export PDN_TCL = $(abspath flow/pdn.tcl)

# Scan chains
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(abspath flow/scan_stitch.tcl)

# Pins
export PRE_IO_PLACEMENT_TCL = $(abspath flow/pins.tcl)
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3

# Global placement by timing, which the odb scan scripts allow, unlike the
# flow's own scan commands
export GPL_TIMING_DRIVEN = 1

# Read registers held under their macro pins through placement
export PRE_GLOBAL_PLACE_TCL = $(abspath flow/read_registers.tcl)

# Clock tree, with the read clocks of the macros on core_clk taken off it
export PRE_CTS_TCL = $(abspath flow/clock_tree.tcl)
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1

# Skew schedule, then repair on the built tree
export POST_CTS_TCL = $(abspath flow/post_cts.tcl)
export FUNC_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(abspath constraints/mce_shift.sdc)
export SRAM_CLOCK_EARLY = 0.6
export SRAM_CLOCK_BUFFER = sg13g2_buf_4
export SRAM_CLOCK_REACH = 1000
export SRAM_CLOCK_BUFFER_SIZES = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export HOLD_SLACK_MARGIN = 0.1

# Global route, judged on its own report before detailed routing
export POST_GLOBAL_ROUTE_TCL = $(abspath flow/clock_report.tcl)

# Fill with plain fill cells, since the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Final report, with the clock tree on the extracted parasitics
export POST_FINAL_REPORT_TCL = $(abspath flow/clock_report.tcl)
