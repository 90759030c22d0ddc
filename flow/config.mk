# Bingol-URC flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

# design
export DESIGN_NAME = bingol_urc
export PLATFORM = asap7
export VERILOG_FILES ?= $(shell python3 -c "import json; print(' '.join('$(REPO_DIR)/' + name for name in json.load(open('$(REPO_DIR)/design.json'))['files']))")
export SDC_FILE = $(REPO_DIR)/constraints/func.sdc
export PROJECT_SDC = $(SDC_FILE)

# SRAM macros, typical view only, so the same view serves both corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# corners
# The fast corner reads copies of the SRAM views under another library name,
# written by mk/flow.mk, because OpenSTA warns (STA-1140) on a second library
# of the same name. The data are the same typical view at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WORK_HOME)/lib/fakeram_256x128_fast.lib \
                        $(WORK_HOME)/lib/fakeram7_64x256_fast.lib

# The stock metric reports took about 3 min a stage at 150,000 cells, and
# check_place.tcl reports the placed timing itself.
export SKIP_REPORT_METRICS = 1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
# -nofsm keeps state registers in the RTL's encoding. With the FSM pass,
# synthesis recoded role_e, role_w and replay_kind of protection_ctrl and
# access_state of reg_ring, and the sign-off's comparison with the RTL then
# left 3 registers different and 5,066 unmatched (closure pass); the same
# comparison on a netlist synthesised with -nofsm passed.
# -nordff keeps the registers behind the remote FIFO and write-back store
# reads where the RTL has them. Merged into the memories' read ports, they
# came back from memory_map moved and renamed, and the comparison with the
# RTL left 6,465 of 23,859 registers unproved from the combiners on; with
# -nordff it proved all of them (both on the synthesised netlist of 846003b).
export SYNTH_ARGS = -noabc -nofsm -nordff
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 941

# floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# placement
# One site of padding on each side leaves room to reach the pins on M1.
# Without it, the first pass of detailed routing left 14,337 end-of-line
# keep-out and 4,234 short violations on M2 between abutting cells.
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# spare cells, then the scan chains that take the spare flops
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/place_fanout.tcl
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl
# Slew margin of repair_design at placement and global route. In the
# closure pass, nets that placement repair left at 0.316 ns at SS came out
# at 0.330 ns at FF once extracted, over the 0.32 ns limit at 21 pins
# (place23775/A, a BUFx10 driving 75 loads over 20 um).
export SLEW_MARGIN = 10

# clock tree: own core trunk and regional taps, then timing repair against
# port delays from the built tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The hold margin covers the change from estimated to global-route
# parasitics; the ECO stage repairs hold again on extracted parasitics. At
# 15 ps a scan hop between two flops on one leaf buffer failed by 2 ps at
# FF (clock to QN 26 ps, hold time 3 ps, uncertainty 10 ps).
export HOLD_SLACK_MARGIN = 10

# routing
# Design repair again after the global-route stage's timing repair, whose
# buffer removal left a net over the slew limit in the candidate build
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_margin.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export OR_SEED = 7


# outline from the synthesised area, written by outline.tcl
-include $(WORK_HOME)/outline.mk
