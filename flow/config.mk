# ============================================================================
# config.mk  Flow settings of lismoren_l1p on sky130hd
# ============================================================================

PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))..)
BUILD_DIR   ?= $(PROJECT_DIR)/build
VIEWS_DIR   ?= $(BUILD_DIR)/views
KIT_LIB_DIR  = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_GDS_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM            = sky130hd
export DESIGN_NAME         = lismoren_l1p
export DESIGN_NICKNAME     = lismoren_l1p
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/lismoren_l1p.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/func.sdc

# The flow times shift paths with func so that they get hold repair; sign-off
# holds scan_en by case analysis in each mode.
export SCAN_EN_FREE = 1

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only. The copies lack the Liberty's 0.04 ns
# pin slew limit and carry antenna areas on their inputs.
SRAM_LIBS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
            $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

export ADDITIONAL_LEFS = $(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze and set in PRE_FLOORPLAN_TCL.
export PRE_FLOORPLAN_TCL    = $(PROJECT_DIR)/flow/outline.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export TAPCELL_TCL          = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/pdn.tcl
export FASTROUTE_TCL        = $(PROJECT_DIR)/flow/routing_layers.tcl

# The macro placer leaves the fixed macros in place but soft-blocks a halo
# round them, here the 10 um of the cut rows instead of the platform's 40.
export MACRO_PLACE_HALO = 10 10

export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The channels and the read channel hold most of the logic; a density of 0.5
# leaves the router room there on four layers.
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_DIR)/flow/tie_padding.tcl

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

export PRE_CTS_TCL          = $(PROJECT_DIR)/flow/tie_padding.tcl
export HOLD_SLACK_MARGIN    = 0.1

# Repair after the tree aims above the specification's 5% setup reserve, which
# the kit-update ECO needs for its slower cells and its added wire capacitance.
export SETUP_SLACK_MARGIN   = 0.7

# Port budgets follow the tree's mean arrival, so the stock repair after the
# tree is skipped and POST_CTS_TCL reads the SDC again before repairing.
# SDC_FILE is no longer set in that stage.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export LAYOUT_SDC             = $(SDC_FILE)

export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_global_route.tcl

# Antennas are repaired with a margin in POST_GLOBAL_ROUTE_TCL instead of the
# stock repair without one.
export SKIP_ANTENNA_REPAIR = 1

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Metal fill streams through a copy of the platform's KLayout technology that
# maps each fill layer to the kit's datatype 28. The platform sets
# KLAYOUT_TECH_FILE unconditionally, so the Makefile passes the copy on the
# command line.
export USE_FILL = 1

export ADDITIONAL_GDS = $(SRAM_GDS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(SRAM_GDS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.gds
