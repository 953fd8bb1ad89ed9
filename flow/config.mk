# Settings for the layout flow of mrigal_frm on ihp-sg13g2, read by the flow's Makefile as DESIGN_CONFIG.
# Make from the repository root, with these set by the caller where the defaults do not fit:
#   SYNTH_NETLIST  gate netlist of the top (default build/synth/mrigal_frm.v)
#   FLOW_SDC       constraints (default constraints/mrigal_frm.sdc)
#   WORK_HOME      build folder (default build/flow)
#   FLOW_VARIANT   run name under WORK_HOME (default base)
#   NUM_CORES      threads (default 8)
#   OPENROAD_EXE   the place and route executable
#   OUTLINE_CORE_SIZE  core width and height in um (default: the outline frozen at RTL freeze, below)
# The netlist enters as 1_2_yosys.v and the constraints as 1_2_yosys.sdc in the results folder. Give make
# -o with both full paths, or every call reruns synthesis.

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export DESIGN_NAME = mrigal_frm
export DESIGN_NICKNAME = mrigal_frm
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base
export WORK_HOME ?= build/flow
export NUM_CORES ?= 8

SYNTH_NETLIST ?= $(REPO_DIR)/build/synth/mrigal_frm.v
FLOW_SDC ?= $(REPO_DIR)/constraints/mrigal_frm.sdc
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# CORNERS
# The platform adds the macros' Liberty above to its own lists of each corner.
export CORNERS = slow fast

# FLOORPLAN
# outline.tcl derives the outline from the netlist with these inputs. The clock tree and repair come after it,
# so a fifth of the scan netlist's cell area is kept for them.
export CORE_ASPECT = 4
export TARGET_UTILIZATION = 0.52
export LAYOUT_GROWTH = 0.20
export CORE_MARGIN_X = 9.6
export CORE_MARGIN_Y = 7.56
export MACRO_HALO = 20
export MACRO_PIN_HALO = 40
export CONTEXT_PAIR_GAP = 4.8
export INGRESS_GAP_MIN = 60
export CHANNEL_MIN = 100
export SOUTH_CHANNEL_SHARE = 0.62
# The outline is frozen: the core of the first full pass (5,244 by 1,311.66 um, die 6,983,108 um2), which the
# specification's Outline section states and the limits bound as die_area_um2. An RTL change no longer moves it.
# Set OUTLINE_CORE_SIZE empty to derive a trial outline from the netlist again.
export OUTLINE_CORE_SIZE ?= 5244 1311.66
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# SCAN
# Plain flops and their scan twins
export SCAN_FLOPS = sg13g2_dfrbp_1=sg13g2_sdfrbp_1 sg13g2_dfrbp_2=sg13g2_sdfrbp_2 \
                    sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2
export SCAN_CHAINS = 8
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_TIE_HIGH = sg13g2_tiehi L_HI
export SCAN_BUFFER = sg13g2_buf_4
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.tsv
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed_views.tcl

# CLOCK TREE
# clock_trunk.tcl builds the core_clk trunk and adds the tree nets to these arguments. The tree builder takes no
# fanout limit from the flow's own cluster settings once CTS_ARGS is given, so the limit of 8 is repeated here.
# CTS_TOOL_ARGS, set with the tool, bounds the tree builder's skew, so that it spends none on the SRAM read paths.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -balance_levels -repair_clock_nets $(CTS_TOOL_ARGS)

# Port budgets follow the built tree, so timing is repaired only after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export FLOW_CONSTRAINTS = $(FLOW_SDC)

# The SRAM inputs need up to 1 ns of hold delay at the slow corner, and a thin margin is lost by sign-off.
export HOLD_SLACK_MARGIN = 0.1
# Sign-off's extraction read setup 0.24 ns worse than the router's own on release 1.0, so repair works on every
# path with less than 0.3 ns in hand.
export SETUP_SLACK_MARGIN = 0.3

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# DECAP
# decap.tcl places the decap before detailed routing, since cells placed after it broke Metal1 spacing next to
# routed wires. The need is the specification's: 0.659 nC a cycle at the peak workload over a droop of 31 mV.
# Each cell is given with its gate capacitance in pF at the typical corner.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DECAP_TARGET_PF = 21100
export DECAP_MAX_SHARE = 0.5
export DECAP_CELLS = sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179

# FILL
# What decap leaves of each gap is filled with plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
