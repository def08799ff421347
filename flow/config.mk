# DESIGN
export DESIGN_NAME     = mpcp
export DESIGN_NICKNAME = mpcp
export PLATFORM        = sky130hd

# Files come from design.json once it exists, else from rtl/filelist.
export MPCP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VERILOG_FILES ?= $(shell cd $(MPCP_ROOT) && python3 scripts/design_files.py)
export VERILOG_FILES
export SDC_FILE  = $(MPCP_ROOT)/constraints/mpcp.sdc
export MPCP_SDC  = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
# The GF(2^8) helper functions unroll far past slang's default limit.
export SYNTH_SLANG_ARGS   = --unroll-limit=1000000

# SRAM VIEWS
# Run-time copies made by the project Makefile: the LEFs with antenna gate
# area on inputs, the Liberty files without the 0.04 ns address slew limit.
VIEWS_DIR ?= $(MPCP_ROOT)/build/views
export SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(VIEWS_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)

# CORNERS
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(MPCP_ROOT)/flow/layer_rc.tcl
export RCX_RULES       = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# SYNTHESIS
# The project's synthesis script keeps the units apart for the cell report and
# maps with Yosys's own ABC script (see flow/synth.tcl). The platform adder
# map gives ripple chains, so adders use the Kogge-Stone map instead.
export SYNTH_SCRIPT            = $(MPCP_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 12800

# FLOORPLAN
# DIE_AREA and CORE_AREA come from scripts/outline.tcl, which sizes the
# outline from the synthesized netlist.
-include $(WORK_HOME)/outline.mk
export KEEPOUT_SIZE        = 250
export FOOTPRINT_TCL       = $(MPCP_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(MPCP_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(MPCP_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO    = 10 10
# Share of the core's height above the grant row, for the logic that faces
# the DBA and AXI pins on the north edge and the transmit path between the
# MAC and encoder pins. At 13 % the eighth routing's global routing stage
# ended 0.31 ns better than at 11 % (runs/route_eighth.rst).
export TOP_BAND           ?= 0.13
# Share of the core's width west of the codeword buffers, for the aligner.
export WEST_STRIP         ?= 0.16
export TAPCELL_TCL         = $(MPCP_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(MPCP_ROOT)/flow/pdn.tcl
export POST_PDN_TCL        = $(MPCP_ROOT)/flow/post_pdn.tcl
export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met5

# REPORTS
# The flow's own metrics reports took minutes a stage at this size; the hooks
# write the timing reports that the run records use.
export SKIP_REPORT_METRICS = 1

# PLACEMENT
# The buffers that ABC adds for fanout come out at the floorplan, and repair
# after global placement buffers those nets by location. Kept, ABC's trees
# tie cells together by logic alone: with them global routing needed 19.7 m
# of wire and overflowed by 62,580 tracks, without them 13.4 m and 16,222
# (runs/route_third.rst).
export REMOVE_ABC_BUFFERS     = 1
export PRE_GLOBAL_PLACE_TCL   = $(MPCP_ROOT)/flow/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(MPCP_ROOT)/flow/global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(MPCP_ROOT)/flow/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL  = $(MPCP_ROOT)/flow/detail_place.tcl
# The cells fill about a third of the free core, and 0.33 spreads them over
# nearly all of it (the placer gives 0.41 for 80 % of the free space). The
# logic's wiring needs that: at 0.60 and 0.45 global routing overflowed by
# several times more (runs/route_second.rst). The aligner's cells count 1.6
# times their area during global placement (flow/pre_global_place.tcl), 5 %
# more in all, so the density is 0.34 and the other units keep their spread.
export PLACE_DENSITY          = 0.34
export ALIGNER_SPREAD         ?= 1.6
# The solver's region is sized for the density at which its loop closes
# when it is placed alone (runs/solver_loop.rst).
export SOLVER_DENSITY         ?= 0.65
# Left to itself, port buffering picks the smallest buffer of the library,
# a clock delay cell of about 0.6 ns at the slow corner.
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_4
# The timing-driven loop keeps its first real repair at an overflow of 0.63,
# with the cells still bunched, and that repair had not finished after 25
# minutes. Placement repair and the repair after the tree do the work.
export GPL_TIMING_DRIVEN      = 0
# The routability loop inflated the cells by 40 % and left global routing
# with twice the overflow of plain spreading.
export GPL_ROUTABILITY_DRIVEN = 0
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 0.15
export SETUP_SLACK_MARGIN     = 0.0

# CLOCK TREE
# Timing repair after the tree runs in POST_CTS_TCL, once the SDC has been
# read again with the built tree so that port budgets follow it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(MPCP_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(MPCP_ROOT)/flow/post_cts.tcl
# Crossing registers of both clocks delayed to within 150 ps of each other
# at both corners (flow/crossing_balance.tcl).
export CROSSING_BALANCE      ?= 1

# ROUTING
# Antennas are repaired in POST_GLOBAL_ROUTE_TCL with a ratio margin, in
# place of the flow's own repair (SKIP_ANTENNA_REPAIR). Global routing may
# end with congestion for the detailed router to resolve
# (flow/pre_global_route.tcl). It stops after 10 of its extra iterations,
# since more did not lower the overflow (runs/route_fifth.rst). The
# flow's own repair after global
# routing is off, because its repair_timing held the worst slack at -2.655 ns
# for 35 minutes on the fourth routing (runs/route_fourth.rst); the hook runs
# repair_design with global routing's parasitics, and timing repair bounded
# in moves.
export PRE_GLOBAL_ROUTE_TCL    = $(MPCP_ROOT)/flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(MPCP_ROOT)/flow/post_global_route.tcl
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_REPAIR_TIMING_ITERATIONS ?= 1000
export GRT_ALLOW_CONGESTION    ?= 1
export SKIP_ANTENNA_REPAIR     = 1
export GRT_ANTENNA_REPAIR      ?= 0
export PRE_DETAIL_ROUTE_TCL    = $(MPCP_ROOT)/flow/padding.tcl
# On the third routing the router's violations fell fivefold in its first
# five iterations (runs/route_third.rst). Thirty bound a run that does not
# converge, so that the layout still reaches the GDS and sign-off.
export DETAILED_ROUTE_END_ITERATION ?= 30
# The flow's antenna repair after detailed routing runs the router again
# from the guides over the whole block (113,895 violations in its first
# iteration on the eighth routing, after a clean first pass), and the clean
# routing is not saved before it. Antennas are left to a repair on the
# saved routed database instead.
export SKIP_ANTENNA_REPAIR_POST_DRT ?= 1

# REPAIR ON THE ROUTED DATABASE
# flow/route_repair.tcl repairs on parasitics extracted from the routed
# wires. The setup margin covers the difference between the flow's
# extraction rules and the maximum-RC rules of sign-off's slow corner.
export ROUTE_REPAIR_SETUP_MARGIN   ?= 0.1
export ROUTE_REPAIR_HOLD_MARGIN    ?= 0.05
export ROUTE_REPAIR_ITERATIONS     ?= 2000
export ROUTE_REPAIR_ANTENNA_MARGIN ?= 10
