# BUILD SETTINGS
SHELL      := /bin/bash
FLOW_DIR   ?= build/flow
NUM_CORES  ?= 8
export WORK_HOME := $(abspath $(FLOW_DIR))
export VIEWS_DIR := $(abspath build/views)
export TMPDIR    := /tmp

RESULTS    = $(WORK_HOME)/results/sky130hd/mpcp/base
REPORTS    = $(WORK_HOME)/reports/sky130hd/mpcp/base
ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             NUM_CORES=$(NUM_CORES) WORK_HOME=$(WORK_HOME) \
             LIB_FILES="$(SS_LIB) $(SRAM_LIBS)" $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")
OPENROAD   = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

SRAM_DIR     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEFS    = $(foreach m,$(SRAM_MASTERS),$(VIEWS_DIR)/$(m).lef)
SRAM_LIBS    = $(foreach m,$(SRAM_MASTERS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)
SS_LIB       = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: handoff pin-order all views synth outline floorplan place gp cts grt grt-crossing route route-resume route-repair finish power-sources early check-floorplan test-check-floorplan \
        test-flow-checks ci-flow clean-flow mtimes signoff reset-xcheck scan-shift clock-balance test-scripts \
        syndrome-start-proof eco-rtl eco-bench scan-en-settle

all: finish

# SRAM VIEWS
# The LEF copies give every input pin an antenna gate area, which the kit's
# abstracts lack, so that the flow protects nets into the macros. The Liberty
# copies drop the 0.04 ns transition limit on address and mask pins, which no
# cell meets; signoff/mpcp.toml lists those pins.
views: $(SRAM_LEFS) $(SRAM_LIBS)

$(VIEWS_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(VIEWS_DIR)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' -e '/NAMESCASESENSITIVE/d' \
	    -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(VIEWS_DIR)/%.lib: $(SRAM_DIR)/lib/%.lib
	mkdir -p $(VIEWS_DIR)
	sed -e '/max_transition *: *0.04;/d' $< > $@

# FLOW STAGES
# Each stage saves its database in $(RESULTS) and a later stage starts from
# it, so the clock tree, routing and GDS stages follow the same pattern.
synth: views
	$(ORFS) synth
	ODB=$(RESULTS)/1_synth.odb $(OPENROAD) scripts/cells_by_unit.tcl | tee $(REPORTS)/cells_by_unit.txt

# The outline is frozen with the RTL (flow/outline.mk); scripts/outline.tcl
# then reports the netlist's starting utilization in it.
outline: synth
	ODB=$(RESULTS)/1_synth.odb OUTLINE=$(WORK_HOME)/outline.mk FROZEN=flow/outline.mk $(OPENROAD) scripts/outline.tcl

floorplan: outline
	$(ORFS) floorplan

gp: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

# Global routing, then the macro crossing repair (flow/macro_crossing.tcl):
# global routing's database is kept as 5_1_grt_flow.odb and the repaired one
# takes its name, which detailed routing reads.
grt: cts
	$(ORFS) grt
	$(MAKE) --no-print-directory grt-crossing

grt-crossing: $(RESULTS)/5_1_crossing.done

$(RESULTS)/5_1_crossing.done: $(RESULTS)/5_1_grt.odb
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_flow.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/macro_crossing.tcl RUN_LOG_NAME_STEM=5_1_crossing
	! grep -n GRT-0114 $(WORK_HOME)/logs/sky130hd/mpcp/base/5_1_crossing.log
	touch $@

# Detailed routing, then the repair rounds on the routed database when
# ROUTE_REPAIR=1, then fill. The routed database is kept as 5_2_detail.odb
# and the repaired one takes its name, which the fill step reads. The round's
# detailed routing ran on about one core from its tenth iteration, at ten
# minutes each, and had not ended after 90 minutes (runs/route_twelfth.rst),
# so the layout is finished from detailed routing's own database.
ROUTE_REPAIR ?= 0

#
# Detailed routing can run in two parts that each save a database, because a
# whole routing of this block takes longer than a working session and the
# router saves nothing until it ends (runs/route_fifteenth.rst). The flow's
# script routes up to iteration ROUTE_FIRST_ITERATIONS, counted from 0, and
# flow/route_resume.tcl routes on from that database to the flow's end
# iteration. In the second part the router keeps the saved wires, its first
# three iterations change nothing, and from its fourth it goes on with the
# search of the first part's last iteration. The default is one part up to
# the end iteration, as the fifteenth routing's final layout was routed
# (runs/signoff_fifteenth.rst); ROUTE_FIRST_ITERATIONS=3 splits it.
ROUTE_FIRST_ITERATIONS ?= 30
ROUTE_END_ITERATION    := $(shell sed -n 's/^export DETAILED_ROUTE_END_ITERATION *?= *//p' flow/config.mk)

route: grt
	$(ORFS) $(RESULTS)/5_2_route.odb DETAILED_ROUTE_END_ITERATION=$(ROUTE_FIRST_ITERATIONS)
ifneq ($(ROUTE_FIRST_ITERATIONS),$(ROUTE_END_ITERATION))
	$(MAKE) --no-print-directory route-resume
endif
ifeq ($(ROUTE_REPAIR),1)
	$(MAKE) --no-print-directory route-repair
endif
	$(ORFS) route

route-resume: $(RESULTS)/5_2_resume.done

$(RESULTS)/5_2_resume.done: $(RESULTS)/5_2_route.odb
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_first.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_resume.tcl RUN_LOG_NAME_STEM=5_2_resume
	touch $@

# ECO on the routed database (flow/route_eco.tcl): the clock repeaters and
# the cells at the router's leftover markers, from the report of the last
# detailed routing, with only the changed nets routed again.
ROUTE_ECO_DRC        ?= $(REPORTS)/$(if $(wildcard $(RESULTS)/5_2_resume.done),5_resume_drc.rpt,5_route_drc.rpt)
ROUTE_ECO_REACH      ?= 1.5
ROUTE_ECO_ITERATIONS ?= 10
ROUTE_ECO_ACTION     ?= pad

route-eco: $(RESULTS)/5_2_eco.done

$(RESULTS)/5_2_eco.done: $(RESULTS)/5_2_route.odb
	test -f $(ROUTE_ECO_DRC)
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_before_eco.odb
	ROUTE_ECO_IN=5_2_before_eco.odb ROUTE_ECO_OUT=$(RESULTS)/5_2_eco.odb ROUTE_ECO_DRC=$(ROUTE_ECO_DRC) \
	  ROUTE_ECO_REACH=$(ROUTE_ECO_REACH) ROUTE_ECO_ITERATIONS=$(ROUTE_ECO_ITERATIONS) ROUTE_ECO_ACTION=$(ROUTE_ECO_ACTION) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_eco
	test -f $(RESULTS)/5_2_eco.odb
	cp $(RESULTS)/5_2_eco.odb $(RESULTS)/5_2_route.odb
	touch $@

ROUTE_REPAIR = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl
ROUTE_EXTRACT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_extract.tcl

route-repair: $(RESULTS)/5_2_repair.done

# Each round repairs from the SPEF of an extraction run in a session of its
# own, which leaves the routed wires as detailed routing wrote them. The
# timing round repairs antennas too. Its detailed routing takes about as long
# as the first one (runs/route_twelfth.rst), so the antenna round for what it
# leaves runs only with ROUTE_ANTENNA_ROUND=1.
ROUTE_ANTENNA_ROUND ?= 0

$(RESULTS)/5_2_repair.done: $(RESULTS)/5_2_route.odb
	rm -f $(RESULTS)/5_2_timing.odb $(RESULTS)/5_2_antenna.odb
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_detail.odb
	ROUTE_EXTRACT_IN=5_2_detail.odb ROUTE_EXTRACT_SPEF=$(RESULTS)/5_2_detail.spef ROUTE_EXTRACT_REPORT=timing_before \
	  $(ROUTE_EXTRACT) RUN_LOG_NAME_STEM=5_2_detail_extract
	ROUTE_REPAIR_STEP=timing ROUTE_REPAIR_IN=5_2_detail.odb ROUTE_REPAIR_SPEF=$(RESULTS)/5_2_detail.spef \
	  ROUTE_REPAIR_OUT=$(RESULTS)/5_2_timing.odb $(ROUTE_REPAIR) RUN_LOG_NAME_STEM=5_2_timing
	test -f $(RESULTS)/5_2_timing.odb
	ROUTE_EXTRACT_IN=5_2_timing.odb ROUTE_EXTRACT_SPEF=$(RESULTS)/5_2_timing.spef ROUTE_EXTRACT_REPORT=timing_after \
	  $(ROUTE_EXTRACT) RUN_LOG_NAME_STEM=5_2_timing_extract
ifeq ($(ROUTE_ANTENNA_ROUND),1)
	ROUTE_REPAIR_STEP=antenna ROUTE_REPAIR_IN=5_2_timing.odb ROUTE_REPAIR_SPEF=$(RESULTS)/5_2_timing.spef \
	  ROUTE_REPAIR_OUT=$(RESULTS)/5_2_antenna.odb $(ROUTE_REPAIR) RUN_LOG_NAME_STEM=5_2_antenna
	test -f $(RESULTS)/5_2_antenna.odb
	ROUTE_EXTRACT_IN=5_2_antenna.odb ROUTE_EXTRACT_SPEF=$(RESULTS)/5_2_antenna.spef ROUTE_EXTRACT_REPORT=antenna_after \
	  $(ROUTE_EXTRACT) RUN_LOG_NAME_STEM=5_2_antenna_extract
	cp $(RESULTS)/5_2_antenna.odb $(RESULTS)/5_2_route.odb
else
	cp $(RESULTS)/5_2_timing.odb $(RESULTS)/5_2_route.odb
endif
	touch $@

finish: route
	$(ORFS) finish

# SIGN-OFF
# The whole sign-off run on the finished layout, in its own folder.
# The project's own checks run after it on the same build, whatever its
# verdict, and then revision B's ECO on that layout with its own target
# check and sign-off run. The target fails if any of them fails.
signoff: finish
	status=0; \
	signoff run signoff/mpcp.toml -D flow=$(FLOW_DIR) --record --out build/signoff/mpcp -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	$(MAKE) --no-print-directory reset-xcheck NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory syndrome-start-proof || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory clock-balance CTS_ODB=$(RESULTS)/6_final.odb CTS_SPEF=$(RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory scan-en-settle CTS_ODB=$(RESULTS)/6_final.odb CTS_SPEF=$(RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(MAKE) --no-print-directory eco-targets || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt || status=1; \
	signoff run signoff/mpcp_revb.toml -D flow=$(FLOW_DIR) --record --out build/signoff/mpcp_revb -j $(NUM_CORES) || status=1; \
	exit $$status

# REVISION B
# Revision B is an ECO on revision A's routed database: its patched RTL is
# synthesized with the flow's own script in build/eco/flow, and eco/revb.tcl
# copies the changed cones into the start database and writes the result as
# the fill stage of the flow variant revb, from which the flow's report and
# GDS steps write the final database, netlist, DEF and GDS.
ECO_FLOW      = build/eco/flow
ECO_WORK      = $(abspath $(ECO_FLOW))
ECO_SYNTH     = $(ECO_WORK)/results/sky130hd/mpcp/base
ECO_RESULTS   = $(ECO_WORK)/results/sky130hd/mpcp/revb
ECO_START    ?= $(RESULTS)/6_final.odb
ECO_START_SDC ?= $(RESULTS)/6_final.sdc
ECO_OLD_NETLIST ?= $(RESULTS)/1_synth.odb
ECO_VERILOG  ?= $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(*json.load(open("eco/design.json"))["files"])'))
ECO_ROUTE    ?= 1
ECO_ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                NUM_CORES=$(NUM_CORES) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=revb LIB_FILES="$(SS_LIB) $(SRAM_LIBS)"

.PHONY: eco eco-synth eco-layout eco-targets test-eco-targets

# Modules whose RTL the patch leaves as it is keep revision A's netlist, and
# the changed modules' numbered registers take revision A's names, so that
# revision B's netlist differs from revision A's only where its RTL does.
# Resynthesized alone, unchanged modules came out restructured, and
# sign-off's equivalence check left 50 of their registers undecided.
ECO_CHANGED = $(shell sed -n 's|^+++ b/rtl/\(.*\)\.sv.*|\1|p' eco/rtl.patch)

eco-synth: eco-rtl views
	test -n "$(ECO_VERILOG)"
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) VERILOG_FILES="$(ECO_VERILOG)"
	python3 eco/frozen_netlist.py --frozen $(RESULTS)/1_2_yosys.v --netlist $(ECO_SYNTH)/1_2_yosys.v --changed $(ECO_CHANGED)
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) VERILOG_FILES="$(ECO_VERILOG)"

# ECO_ROUTE=0 stops the script after placement and the scan chain, for
# trials on a database that is not yet routed.
eco-layout:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	ECO_START=$(abspath $(ECO_START)) \
	ECO_OLD_NETLIST=$(abspath $(ECO_OLD_NETLIST)) ECO_NEW_NETLIST=$(ECO_SYNTH)/1_synth.odb \
	ECO_CHAINS_IN=$(dir $(abspath $(ECO_START)))scan_chains.txt ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt \
	ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_ROUTE=$(ECO_ROUTE) \
	  nice -n 5 $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/revb.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/6_1_fill.sdc

eco:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout
	$(ECO_ORFS) do-6_report do-gds

eco-targets:
	openroad -python -no_init -no_splash -exit scripts/eco_targets.py --start $(ECO_START) \
	  --eco $(ECO_RESULTS)/6_final.odb --chains $(ECO_RESULTS)/scan_chains.txt

test-eco-targets:
	bash tests/eco_targets_test.sh

# HAND-OFF VIEWS
# Views for chip integration from a revision's final database, in
# build/handoff/REVISION: database, GDS and scan chain order, abstract LEF,
# netlists, SPEF at each sign-off corner, the SDC of each mode standing
# alone, and a Liberty view for each corner, written in a session with only
# that corner loaded. Revision B is the ECO on revision A's routed database.
REVISION       ?= a
FINAL_ODB_a     = $(RESULTS)/6_final.odb
FINAL_ODB_b     = $(ECO_RESULTS)/6_final.odb
HANDOFF_ODB    ?= $(FINAL_ODB_$(REVISION))
HANDOFF_GDS    ?= $(HANDOFF_ODB:.odb=.gds)
HANDOFF_CHAINS ?= $(dir $(HANDOFF_ODB))scan_chains.txt
HANDOFF         = build/handoff/$(REVISION)
CORNERS         = ss_100C_1v60 ff_n40C_1v95
SHIFT_SDC       = constraints/shift.sdc

handoff: views
	@test -n "$(HANDOFF_ODB)" || { echo "handoff: FAIL, no final database for revision $(REVISION)"; exit 1; }
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_CHAINS); do \
	  test -f $$file || { echo "handoff: FAIL, $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_ODB) $(HANDOFF)/mpcp.odb
	cp $(HANDOFF_GDS) $(HANDOFF)/mpcp.gds
	cp $(HANDOFF_CHAINS) $(HANDOFF)/scan_chains.txt
	set -o pipefail; \
	ODB=$(HANDOFF_ODB) OUT=$(HANDOFF) $(OPENROAD) scripts/handoff_views.tcl | grep -v '^\[INFO'
	set -o pipefail; \
	ODB=$(HANDOFF_ODB) OUT=$(HANDOFF)/pin_order.rst $(OPENROAD) scripts/pin_order.tcl | grep -v '^\[INFO'
	@tail -n +2 $(HANDOFF)/pin_order.rst | cmp -s - <(tail -n +2 doc/pin_order.rst) || \
	  { echo "handoff: FAIL, the pins of $(HANDOFF_ODB) differ from doc/pin_order.rst"; exit 1; }
	set -o pipefail; \
	for corner in $(CORNERS); do \
	  ODB=$(HANDOFF_ODB) CORNER=$$corner OUT=$(HANDOFF) $(OPENROAD) scripts/handoff_spef.tcl | grep -v '^\[INFO' || exit 1; \
	done
	set -o pipefail; \
	ODB=$(HANDOFF_ODB) MODE=func SDC="$(FUNC_SDC)" EXTRA_LIBS="$(SRAM_LIBS)" OUT=$(HANDOFF) \
	  $(OPENROAD) scripts/handoff_sdc.tcl | grep -v '^\[INFO'
	set -o pipefail; \
	ODB=$(HANDOFF_ODB) MODE=shift SDC="$(SHIFT_SDC)" EXTRA_LIBS="$(SRAM_LIBS)" OUT=$(HANDOFF) \
	  $(OPENROAD) scripts/handoff_sdc.tcl | grep -v '^\[INFO'
	@! grep -n -e /opt/signoff -e '$(FLOW_HOME)' -e '$(CURDIR)' -e '^ *source ' $(HANDOFF)/*.sdc || \
	  { echo "handoff: FAIL, a handed SDC refers to a file outside it"; exit 1; }
	set -o pipefail; \
	for corner in $(CORNERS); do \
	  ODB=$(HANDOFF_ODB) CORNER=$$corner EXTRA_LIBS="$(SRAM_LIBS)" OUT=$(HANDOFF) \
	    $(OPENROAD) scripts/handoff_lib.tcl | grep -v '^\[INFO' || exit 1; \
	done

# PIN ORDER
# Pins are placed at the floorplan and never move after it, so the table
# can be written from any later database. make handoff compares it with the
# final one.
PIN_ODB ?= $(RESULTS)/6_final.odb

pin-order:
	set -o pipefail; \
	ODB=$(PIN_ODB) OUT=doc/pin_order.rst COMMIT=$$(git rev-parse --short HEAD) \
	  $(OPENROAD) scripts/pin_order.tcl | grep -v '^\[INFO'

# The feed points in signoff/mpcp.toml follow the outline, so they are
# written from the floorplan; the [power] table stays last in that file.
power-sources: $(RESULTS)/2_floorplan.odb
	ODB=$(RESULTS)/2_floorplan.odb OUT=$(WORK_HOME)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	sed -i '/^\[power\]/,$$d' signoff/mpcp.toml
	cat $(WORK_HOME)/power_sources.toml >> signoff/mpcp.toml

# CI CHECKS
early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/mpcp.toml -D flow=$(FLOW_DIR) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/mpcp.early.ci -j $(NUM_CORES)

# At the placer's density of 0.33 global placement leaves some cells up to
# about 110 um inside the keep-out, whose rows are cut, so the check judges a
# legalized copy of the database.
# The decoder's late-read mend after RTL freeze added 14 window slots and
# their select, so the netlist starts at 47.5 % in the frozen outline against
# the 46 % at which the outline was sized. The outline stays frozen, and the
# utilization check is waived with that reason and listed in signoff/pending.
UTILIZATION_WAIVER = utilization=netlist grown after RTL freeze by the decoder late-read mend, outline frozen, listed in signoff/pending

check-floorplan:
	ODB_IN=$(RESULTS)/3_3_place_gp.odb ODB_OUT=$(RESULTS)/3_3_place_gp_legal.odb \
	  openroad -no_init -no_splash -exit scripts/legalize.tcl > $(REPORTS)/check_floorplan_legalize.log
	openroad -python -no_splash -exit scripts/check_floorplan.py \
	  --odb $(RESULTS)/3_3_place_gp_legal.odb --synth $(RESULTS)/1_synth.odb \
	  --outline $(WORK_HOME)/outline.mk --config flow/config.mk --waive "$(UTILIZATION_WAIVER)"

test-check-floorplan:
	RESULTS=$(RESULTS) bash tests/check_floorplan_test.sh

test-flow-checks: views
	ODB=$(RESULTS)/3_3_place_gp.odb $(OPENROAD) tests/flow_checks_test.tcl

# The timing-driven placer repairs the whole netlist twice, about an hour a
# pass at 230,000 cells. The CI checks judge constraints, floorplan, pins and
# supplies, which do not depend on it, so CI places without that loop.
ci-flow:
	$(MAKE) --no-print-directory gp GPL_TIMING_DRIVEN=0
	$(MAKE) --no-print-directory early check-floorplan test-check-floorplan test-flow-checks

clean-flow:
	rm -rf $(WORK_HOME)

# A build folder kept from an earlier checkout is older than a new
# checkout's files. Stamping each file with its last commit's time lets make
# rebuild only the stages whose inputs changed in content.
mtimes:
	bash scripts/restore_mtimes.sh

# OWN CHECKS
# The checks that sign-off does not make. Each fails when its input is
# missing. NETLIST runs the reset check on a netlist in place of the RTL.
NETLIST      ?=
SYNDROME_NETLIST ?= $(RESULTS)/1_2_yosys.v
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS  ?= $(RESULTS)/scan_chains.txt
CTS_ODB      ?= $(RESULTS)/4_cts.odb
CTS_SPEF     ?=
FUNC_SDC      = constraints/mpcp.sdc constraints/func.sdc

reset-xcheck:
	bash scripts/reset_xcheck.sh $(if $(NETLIST),--netlist $(NETLIST) --out build/reset_xcheck_netlist)

syndrome-start-proof:
	bash scripts/syndrome_start_proof.sh --netlist $(SYNDROME_NETLIST)

scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --threads 4

# One OpenROAD session for each corner, so that each loads one library.
clock-balance: views
	set -o pipefail; status=0; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  ODB=$(CTS_ODB) CORNER=$$corner SDC="$(FUNC_SDC)" EXTRA_LIBS="$(SRAM_LIBS)" SPEF="$(CTS_SPEF)" \
	    openroad -no_init -no_splash -threads 4 -exit scripts/clock_balance.tcl | grep -v '^\[INFO' || status=1; \
	done; \
	exit $$status

# The routed settling time of scan_en in scan shift at ss, which the
# integration notes quote; sign-off's shift timing checks its budget.
scan-en-settle: views
	set -o pipefail; \
	ODB=$(CTS_ODB) SDC="$(SHIFT_SDC)" EXTRA_LIBS="$(SRAM_LIBS)" SPEF="$(CTS_SPEF)" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/scan_en_settle.tcl | grep -v '^\[INFO'

test-scripts:
	status=0; \
	for test in reset_xcheck scan_shift clock_balance; do \
	  bash tests/$${test}_test.sh || status=1; \
	done; \
	SYNDROME_NETLIST=$(SYNDROME_NETLIST) bash tests/syndrome_start_proof_test.sh || status=1; \
	exit $$status

# REVISION B
# The ECO's RTL and bench are patches applied to copies of rtl/ and tb/, so
# that revision A stays as frozen. eco/design.json names the copies.
ECO_DIR       = build/eco
ECO_RTL      ?= $(ECO_DIR)/rtl
ECO_BENCH_DIR ?= $(ECO_DIR)/bench
# Sign-off takes at most 12 bench runs, so eco/design.json gives revision
# B's 12 and leaves out revision A's gate_train, which eco-bench runs too.
ECO_TESTS    ?= $(shell python3 -c 'import json; print(*json.load(open("eco/design.json"))["bench"]["plusargs"])') +test=gate_train
ECO_MODELS    = sim/sky130_sram_1kbyte_1rw1r_32x256_8.v sim/sky130_sram_2kbyte_1rw1r_32x512_8.v \
                sim/sky130_fd_sc_hd__sdlclkp.v

eco-rtl:
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < eco/rtl.patch
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < eco/tb.patch

# ECO_RTL=rtl runs the patched bench on revision A, on which the limit run
# must fail.
eco-bench: eco-rtl
	rm -rf $(ECO_BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j 3 --x-initial unique --x-assign unique \
	  --Mdir $(ECO_BENCH_DIR) --top-module mpcp_tb -o bench \
	  $(ECO_MODELS) $(patsubst $(CURDIR)/$(ECO_DIR)/rtl/%,$(ECO_RTL)/%,$(shell python3 scripts/design_files.py eco/design.json)) \
	  $(ECO_DIR)/tb/mpcp_tb.sv > $(ECO_BENCH_DIR).log 2>&1 || { tail -20 $(ECO_BENCH_DIR).log; exit 1; }
	status=0; \
	for run in $(ECO_TESTS); do \
	  $(ECO_BENCH_DIR)/bench $$run +period_ns=12.8 > $(ECO_BENCH_DIR)/$${run#+test=}.log 2>&1; \
	  if grep -q "BENCH FAIL" $(ECO_BENCH_DIR)/$${run#+test=}.log || ! grep -q "^BENCH PASS" $(ECO_BENCH_DIR)/$${run#+test=}.log; then \
	    echo "eco-bench: $$run FAIL"; grep "BENCH FAIL" $(ECO_BENCH_DIR)/$${run#+test=}.log | head -5; status=1; \
	  else \
	    echo "eco-bench: $$run pass $$(grep FIGURE $(ECO_BENCH_DIR)/$${run#+test=}.log | tr '\n' ' ')"; \
	  fi; \
	done; \
	exit $$status
