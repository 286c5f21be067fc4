# ============================================================================
# config.mk : ORFS design configuration of the 1.2 GHz grade
# ============================================================================

# The grade runs the release's layout scripts in the release's outline,
# with the settings below.
GRADE_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_DIR     := $(patsubst %/,%,$(dir $(GRADE_DIR)))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = yangqin_lom
export DESIGN_NICKNAME     = yangqin_lom
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/lanes8/yangqin_lom.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/func_fast.sdc

# SDC_FILE is gone from the environment by the clock tree step.
export BLOCK_SDC_FILE      = $(SDC_FILE)

# scan_en stays free in layout, see the functional constraints.
export SCAN_EN_FREE        = 1

export NUM_CORES           ?= 8

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT carries flops and clock buffers. SLVT is capped at 25% of the cells.
export ASAP7_USE_VT        = LVT SLVT RVT

# Synthesis and single-corner steps time at SS.
export CORNER              = WC

MACRO_NAMES                = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The release's frozen outline, pins and macro channels
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/outline.tcl
export FLOORPLAN_UTILIZATION   = 54
export FLOORPLAN_ASPECT        = 1.3
export FLOORPLAN_MARGIN        = 2.16
export DIE_AREA                = 0 0 244.296 189.000
export CORE_AREA               = 2.160 2.160 242.136 186.840

export IO_CONSTRAINTS          = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_DIR)/scan_swap.tcl

export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL           = 18.0
export MACRO_HALO              = 1.0
export MACRO_ROWS_HALO_X       = 1.0
export MACRO_ROWS_HALO_Y       = 1.08

export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl

# The router draws no M1 wire. Its M1 jumpers between two accesses of one
# pin covered the cell's own V0 and broke V0.M1.AUX.3 at sign-off DRC, so M1
# is reached only at the cells' pins.
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export MAX_ROUTING_LAYER       = M7
export FASTROUTE_TCL           = $(FLOW_DIR)/route_layers.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.62

# Repair keeps slew and load 20% under Liberty's limits, since routed wires
# came out up to 14% over them where repair had left no margin.
export SLEW_MARGIN             = 20
export CAP_MARGIN              = 20
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1

export SCAN_CHAINS             = 12

# Spare clusters are inserted after global placement, ahead of the scan
# stitch (spares.tcl): a grid of about 20 x 20 um over the standard-cell
# rows, and a group of four clusters among the lite_clk registers, each of
# the mix below (function, count, the tie that holds its inputs). The
# flip-flop is the design's scan form, clocked by the ungated net of its
# clock: lite_clk in the register group, clk elsewhere. The kit has no 2:1
# multiplexer; AO22 stands in for it.
# The reset copy flop is put beside rst_n first (place.tcl).
export POST_GLOBAL_PLACE_TCL   = $(GRADE_DIR)/place.tcl
export SPARE_PITCH             = 20
export SPARE_ROWS              = 3
export SPARE_REGISTER_CLUSTERS = 4
export SPARE_REGISTER_CLOCK    = lite_clk
export SPARE_CLOCK             = clk
export SPARE_MIX               = nand2 4 lo nor2 4 hi inv 2 lo nand3 1 lo nor3 1 hi aoi22 1 lo oai22 1 hi \
                                 ao22 1 lo xor2 1 lo buf 1 lo dff 2 lo
export SPARE_MASTERS           = nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L inv INVx1_ASAP7_75t_L \
                                 nand3 NAND3x1_ASAP7_75t_L nor3 NOR3x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L \
                                 oai22 OAI22x1_ASAP7_75t_L ao22 AO22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L \
                                 buf BUFx4_ASAP7_75t_L dff SDFHx1_ASAP7_75t_L
export SPARE_TIE_HI            = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_LO            = TIELOx1_ASAP7_75t_L
# Setup repair on the legal placement uses options of the router's own, so
# its hook stands with the other tool files. The grade's hook prices speed
# higher before the release's repair.
export POST_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/tools/fast_place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk and the SRAM clock pins are set up before the tree, and the
# port budgets are read again after it.
export PRE_CTS_TCL             = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_DIR)/cts_post.tcl

# Trunk from the clk port to the centre of the core, in um
export CTS_TRUNK_CELL          = BUFx24_ASAP7_75t_SL
export CTS_TRUNK_POINTS        = 8 2  64 48  122 94
export CTS_TRUNK_TCL           = $(PROJECT_ROOT)/tools/cts_trunk.tcl

# Buffer put at an input pin that has none, as the specification's driver
export PORT_BUFFER_CELL        = BUFx4_ASAP7_75t_L

# SLVT clock buffers keep the insertion delay at SS under 350 ps, where LVT
# ones came to about 350 ps before routing. They add about 1.5% of cells to
# the SLVT share.
export CTS_BUF_LIST            = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                                 BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL

# Buffer between the register tree and each SRAM clock pin, and the delay
# at SS in ps that it adds with its wire
export CTS_SRAM_BUFFER         = BUFx4f_ASAP7_75t_SL
export CTS_SRAM_BUFFER_DELAY   = 50

# lite_clk delay buffers at its port, each about 20 ps between SS and FF
export CTS_LITE_CELL           = BUFx4_ASAP7_75t_SL
export CTS_LITE_STEP           = 20
export CTS_LITE_POINT          = 7.5 3

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# In library units (ps). The fakeram inputs need 50 ps of hold at every
# corner, and flat timing at the SoC reads a few ps worse than the block.
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Setup and hold are repaired again on the global routes. Antennas are
# repaired on the global routes and after detailed routing, five rounds each.
export SKIP_INCREMENTAL_REPAIR      = 0
export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/grt_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# The ECO stage times on the sign-off extraction of the routed DEF and
# repairs on it, with these margins in ps. Its repair commands use options of
# the router's own, so its hook stands with the other tool files.
export ECO_SETUP_MARGIN        = 3
export ECO_REPAIR_TCL          = $(PROJECT_ROOT)/tools/eco_repair.tcl

# Before repair, SLVT cells whose paths keep this much setup slack, in ps,
# go back to LVT, which has the same footprint and pins, so no wire changes
# and SLVT stays on the paths that fail without it.
export ECO_RECOVER_MARGIN      = 10
