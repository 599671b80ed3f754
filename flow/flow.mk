include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
SRS_BUILD ?= build/srs
SRS_RTL ?= rtl/srs_pkg.sv $(filter-out rtl/srs_pkg.sv rtl/srs.sv,$(sort $(wildcard rtl/srs_*.sv))) rtl/srs.sv

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export FLOW_DIR = $(CURDIR)/flow
export FUNC_SDC = $(CURDIR)/constraints/func.sdc
export SHIFT_SDC = $(CURDIR)/constraints/shift.sdc

# slow corner, LVT first so that it gives the flops
ASAP7_LIBS = $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS = LVT RVT SLVT
export SLOW_LIBS = $(foreach vt,$(VT_FLAVORS),\
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIBS)/fakeram_256x128.lib $(ASAP7_LIBS)/fakeregfile_32x46.lib
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

# cells that no step may pick: the kit's weak and scan cells, and DFFHQx4, which has no scan twin
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# layout may size scan flops and clock gates
export PNR_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# floorplan
export UTILIZATION = 0.52
# the landing checks judge the legalized placement, which stood 3.0 points below the routed database in r22
# (49.7% against 52.7%), before the tree, the repairs and the hold buffers
export UTILIZATION_TOLERANCE = 0.04
export ASPECT = 5.0
# r22 grew 16.2% from the synthesized cells to the routed database and reached 52.7% on a core sized for 14%;
# r25 grew 15.8% and reached 51.5% on one sized for 17%, with a die of 132,013 um2 against the goal of 132,000;
# r52 grew 13.1% (43,371 um2 at synthesis and 5,415 um2 of scan to 54,462 um2 routed) and reached 50.7% on a core
# sized for 16.5%, and r53 reached 51.2% on the same sizing; r54 reached 51.8% on a core sized for 15%. The bank
# write queues of eight words (r57) add 812 um2 at synthesis, which on that sizing puts the die at 133,159 um2, over
# its goal of 132,000, so the core is sized for 13.5%, which gives a die of 809.78 x 162.81 um (131,840 um2); a row
# more would put it at 132,271 um2
export CELL_GROWTH = 0.135
# r58 stood 151 um2 of cells over 52% on that core, so the core is widened to the die goal (flow/floorplan.tcl)
export DIE_AREA_GOAL = 131999
# the margin from core to die holds only the pins' shapes; 1.08 um (four rows) put r41's die 453 um2 over its
# goal of 132,000 um2 with the core at 51.0%, and 0.54 um takes 1,050 um2 off the die with the core unchanged (r46)
export CORE_MARGIN = 0.54
export MACRO_HALO = 2.0
export BANK_CHANNEL = 24.0
# the bank row stands west of the middle, so that the encapsulator east of it has room at the plan's density
export BANK_CENTER = 0.46
export FILE_GAP = 24.0
# the last bank has no pins on its east edge, so the encapsulator's memories stand close to it
export EGRESS_FILE_GAP = 4.0
# clk_line and clk_scan on the north edge above the dividers (1) or on the west edge (0). Above the hub the
# trunk took 53 ps in place of 113 and the three synchronous clocks 17 to 49 ps less insertion at the tree's
# estimate (r23), but the interface notes still place both ports on the west edge
export CLOCK_PORT_HUB = 0
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7

# pins: shares of the ingress part of the north edge and of the encapsulator's part of the south edge
export INGRESS_PIN_SHARE = 0.7
export EGRESS_PIN_SHARE = 0.8

# placement
# r58 at 0.62 left 82 violations after detailed routing in one spot on the south edge (x 350 to 450 um, about twenty
# nets, end-of-line keep-outs on M6), which three further calls of the router with those nets' wires torn up did not
# clear; the router named a lower density first among its cures, and at 0.60 the same netlist routed with none
export PLACE_DENSITY = 0.60
# tracks that global routing keeps back for detailed routing. With none, global route read one track of
# overflow while the router then worked on the encapsulator's upper middle (x 600 to 750 um, y 100 to 130 um,
# 65 to 68% of cell area) and ended r47 with 8,339 violations and r49 at 23,067 after five iterations; with
# these shares the same placement flow spread its guides, and r51 routed with no violation in 20 minutes
export GR_LAYER_ADJUSTMENT = M2 0.25 M3 0.15 M4 0.1 M5 0.1 M6 0.1 M7 0.1
# logic joins the unit of its nearest register over nets of at most this many pins
export UNIT_TRACE_FANOUT = 24
export SCAN_CHAINS = 8
# the dividers stay plain and off the chains, and so does the synchronizer of scan_mode, which holds them
# through shift: on a chain it shifted chain data, and the dividers ran through shift and left it out of
# phase (divider phase check on r46's final netlist)
export SCAN_EXCLUDE = u_clock_reset/queue_divider* u_clock_reset/sched_divider* u_clock_reset/u_scan_mode_sync/*
# no chain ends on the first stage of a synchronizer
export SCAN_NO_TAIL = */stage1*
export SCAN_COLUMN = 10.0
export MAX_FANOUT = 64
export MAX_SLEW_PS = 290
export SCAN_ENABLE_FANOUT = $(MAX_FANOUT)

export SYNTH_THREADS PNR_THREADS SYNTH_EFFORT

SRS_STAGES = floorplan pins pdn scan_swap global_place scan_stitch detail_place

$(SRS_BUILD)/synth/srs.v: $(SRS_RTL) constraints/func.sdc tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_LIBS="$(SLOW_LIBS)" RTL_FILES="$(SRS_RTL)" SDC_FILE=constraints/func.sdc \
	  $(SYNTH_CMD) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep "FLOW-040" $(@D)/synth.log

# each stage reads the one before it and writes its own database, and a fatal message in its log fails it
define srs_stage
$(SRS_BUILD)/$(1)/srs.odb: $(2) flow/$(1).tcl flow/setup.tcl constraints/func.sdc
	@mkdir -p $$(@D)
	STAGE_IN=$$(if $$(filter %.odb,$(2)),$(2)) STAGE_OUT=$$@ NETLIST=$(SRS_BUILD)/synth/srs.v STAGE_DIR=$$(@D) \
	  $(PNR_CMD) -log $$(@D)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || (tail -30 $$(@D)/$(1).log; exit 1)
	@if grep -E $(PNR_FATAL_MESSAGES) $$(@D)/$(1).log; then rm -f $$@; exit 1; fi
endef

$(eval $(call srs_stage,floorplan,$(SRS_BUILD)/synth/srs.v))
$(eval $(call srs_stage,pins,$(SRS_BUILD)/floorplan/srs.odb))
$(eval $(call srs_stage,pdn,$(SRS_BUILD)/pins/srs.odb))
$(eval $(call srs_stage,scan_swap,$(SRS_BUILD)/pdn/srs.odb))
$(eval $(call srs_stage,global_place,$(SRS_BUILD)/scan_swap/srs.odb))
$(eval $(call srs_stage,scan_stitch,$(SRS_BUILD)/global_place/srs.odb))
$(eval $(call srs_stage,detail_place,$(SRS_BUILD)/scan_stitch/srs.odb))

.PHONY: srs-synth srs-place srs-floorplan-check $(addprefix srs-,$(SRS_STAGES))
srs-synth: $(SRS_BUILD)/synth/srs.v
$(foreach stage,$(SRS_STAGES),$(eval srs-$(stage): $(SRS_BUILD)/$(stage)/srs.odb))
srs-place: $(SRS_BUILD)/detail_place/srs.odb
# the placed DEF for the early sign-off run comes with the database
$(SRS_BUILD)/scan_stitch/srs.def: $(SRS_BUILD)/scan_stitch/srs.odb
	@test -f $@
$(SRS_BUILD)/detail_place/srs.def: $(SRS_BUILD)/detail_place/srs.odb
	@test -f $@

# before legalization (the landing checks) the keep-outs are judged on cell centres
FLOORPLAN_CHECK_STAGE ?= detail_place
srs-floorplan-check: $(SRS_BUILD)/$(FLOORPLAN_CHECK_STAGE)/srs.odb
	STAGE_IN=$< STAGE_DIR=$(<D) CHECK_GLOBAL=$(if $(filter detail_place,$(FLOORPLAN_CHECK_STAGE)),0,1) $(PNR_CMD) -log $(<D)/floorplan_check.log checks/floorplan_check.tcl > /dev/null 2>&1 \
	  || (grep -E "FAULT|FLOORPLAN|Error" $(<D)/floorplan_check.log; exit 1)
	@if grep -E $(PNR_FATAL_MESSAGES) $(<D)/floorplan_check.log; then exit 1; fi
	@grep -E "^core|^chain|^scan_en|^(ingress|egress) pins|FLOORPLAN" $(<D)/floorplan_check.log

# clock tree, repair, routing and the final views
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP = 160.0
export CLOCK_TRUNK_WIDTH = 2
export CLOCK_TRUNK_SPACING = 2
# the tree builder keeps about 54 ps of the limit back for what cells, legalizing and routing add, so a limit
# of 30 ps left it nothing (r30); with 63 the latest register came 10 ps earlier and the fast corner's hold
# repair took 13,395 buffers in place of 16,799 (r31)
export CTS_MAX_SKEW = 63
# r17 read 65.8 ps of clock slew at the typical corner routed where the tree's estimate at the slow corner
# was 59.3 ps, so an aim of 40 ps leaves about 15 ps below the typical limit of 60 ps
export CTS_MAX_SLEW = 40
export CTS_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export SRAM_CLOCK_CELL = BUFx8_ASAP7_75t_SL
# spines along the strip in place of the tree builder's upper levels (1), with taps every step. In r23 they
# put the latest registers 38 to 64 ps later than the builder's own tree and spread the line tree over 170 ps
export CLOCK_SPINE = 0
export CLOCK_SPINE_CELL = BUFx24_ASAP7_75t_SL
export CLOCK_SPINE_STEP = $(CLOCK_TRUNK_STEP)
# registers behind one clock gate copy, half the tree builder's largest leaf
export CLOCK_GATE_FANOUT = 32
# extraction puts the queue and scheduler trees later against the line tree than the placement estimate (r11)
export LINE_WAIT_BIAS = 15
# in r11 the shift legs reached the bypass muxes about 40 ps before the dividers
export SHIFT_DELAY_CELL = BUFx2_ASAP7_75t_R
export SHIFT_DELAY_COUNT = 2
# in r12 the fabric registers stood 390 ps before the mean of clk_scan in shift, at about 27 ps a buffer, and
# with 14 buffers in r16 still 60 to 100 ps before the line registers, where the register bridge missed hold
# with the ports above the hub, trunk buffers carry clk_scan to the west end, and 7 delay buffers put the
# fabric registers at 485 to 488 ps in shift among line registers at 469 to 500 ps (r23)
export FABRIC_SCAN_DELAY_COUNT = $(if $(filter 1,$(CLOCK_PORT_HUB)),7,17)

$(eval $(call srs_stage,cts,$(SRS_BUILD)/detail_place/srs.odb))

# delay by stage on the latest clock path of each clock, on a tree stage's database at the slow corner or,
# with CLOCK_CORNER=typical, at the typical corner
CLOCK_DB ?= $(SRS_BUILD)/cts_repair/srs.odb
CLOCK_CORNER ?= slow
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
.PHONY: srs-clock-paths
srs-clock-paths:
	STAGE_IN=$(CLOCK_DB) STAGE_DIR=$(dir $(CLOCK_DB)) $(if $(filter typical,$(CLOCK_CORNER)),STAGE_LIBS="$(TYPICAL_LIBS)") \
	  $(PNR_CMD) -log $(dir $(CLOCK_DB))clock_paths_$(CLOCK_CORNER).log flow/clock_paths.tcl > /dev/null 2>&1 \
	  || (tail -20 $(dir $(CLOCK_DB))clock_paths_$(CLOCK_CORNER).log; exit 1)
	@sed -n '/^clk_/,$$p' $(dir $(CLOCK_DB))clock_paths_$(CLOCK_CORNER).log
# the shift stages read the shift constraints too
$(SRS_BUILD)/shift_hold/srs.odb: constraints/shift.sdc
$(eval $(call srs_stage,scan_order,$(SRS_BUILD)/cts/srs.odb))
$(eval $(call srs_stage,cts_repair,$(SRS_BUILD)/scan_order/srs.odb))
$(eval $(call srs_stage,fast_hold,$(SRS_BUILD)/cts_repair/srs.odb))
$(eval $(call srs_stage,shift_hold,$(SRS_BUILD)/fast_hold/srs.odb))
$(eval $(call srs_stage,global_route,$(SRS_BUILD)/shift_hold/srs.odb))
$(eval $(call srs_stage,detail_route,$(SRS_BUILD)/global_route/srs.odb))
$(eval $(call srs_stage,route_close,$(SRS_BUILD)/detail_route/srs.odb))
export ROUTE_CLOSE_CALLS = 3
# nets behind ports that both modes hold constant get no slew from the timer, and so no repair in the rounds
# (flow/case_slew.tcl; the sign-off of r60 read 332.1 ps against 320 on the scan_mode synchronizer's input)
export CASE_SLEW_PORTS = scan_mode 0
$(eval $(call srs_stage,case_slew,$(SRS_BUILD)/eco/srs.odb))
$(eval $(call srs_stage,final,$(SRS_BUILD)/case_slew/srs.odb))

# hold is repaired at the slow corner, and at the fast one in a stage of its own
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
$(SRS_BUILD)/fast_hold/srs.odb: private export STAGE_LIBS = $(FAST_LIBS)
# and in shift, at the fast corner, where the fabric registers launch before the line tree's
$(SRS_BUILD)/shift_hold/srs.odb: private export STAGE_LIBS = $(FAST_LIBS)
$(SRS_BUILD)/shift_hold/srs.odb: private export STAGE_SDC = $(SHIFT_SDC)
export HOLD_MARGIN = 5
export FAST_HOLD_MARGIN = 2
# in r17 the sign-off read hold in shift at the fast corner on the register bridge's captures from the AHB
# slave about 12 ps worse than the repair round's own extraction, so the shift repairs before and after
# routing pad them by the gap. Until r48 the pad took the place of clk_scan's hold uncertainty of 10 ps in
# place of adding to it, so that 12 ps added 2 (r29 then read them up to 1.9 ps short) and 20 ps added 10;
# the pad now adds 20 ps (flow/hold_gap.tcl). The sign-off of r52 read the delineator's captures of ing_data
# 0.5 to 1.4 ps short in shift at the fast corner where the repair had left 5 ps, so they get 5 ps more.
# The sign-off of r54 read the register block's captures of the queue manager's late drops (drop_late_event)
# 2.8 ps short in the functional mode and 3.1 ps in shift at the fast corner, so they get 10 ps; the delay
# cells on their data paths serve both modes.
# Pairs of a register name pattern and a gap in ps
export SHIFT_HOLD_GAP = u_register_bridge/* 20 u_delineator/in_* 5 u_registers/drop_late_event* 10
# The sign-off of r57 read the queue manager's captures of the returned words (word_data from return_data) 1.7 ps
# short of hold in the functional mode at the fast corner, where the functional round at that corner had left its
# margin of 5 ps, so the round at the fast corner pads them by 10 ps, and the last round keeps that padding.
export FAST_HOLD_GAP = u_queue_manager/word_data* 10
$(SRS_BUILD)/shift_hold/srs.odb: flow/hold_gap.tcl
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# decaps first, then plain fillers: with fillers alone the routed database held 1.4 million of them, and
# sign-off, which sizes its memory by the database, ran one tool at a time (r15); the decaps' M1 lies
# inside their own outline, and the router's check found no fault after them (probe on r15's routed database)
export FILL_CELLS = $(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_R) \
  $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export REMOVAL_MARGIN = 10

SRS_BACK_STAGES = cts scan_order cts_repair fast_hold shift_hold global_route detail_route route_close clock_eco clock_balance eco_shift eco_shift_slow eco_fast eco case_slew final
$(SRS_BUILD)/final/srs.def $(SRS_BUILD)/final/srs.v $(SRS_BUILD)/final/srs.spef: $(SRS_BUILD)/final/srs.odb
	@test -f $@

include tools/backend.mk

.PHONY: srs-cts srs-route srs-final $(addprefix srs-,$(SRS_BACK_STAGES))
$(foreach stage,$(SRS_BACK_STAGES),$(eval srs-$(stage): $(SRS_BUILD)/$(stage)/srs.odb))
srs-cts: $(SRS_BUILD)/shift_hold/srs.odb
srs-route: $(SRS_BUILD)/eco/srs.odb
srs-final: $(SRS_BUILD)/final/srs.gds

# the README's picture of the routed layout: cells coloured by unit, macros outlined, routing and fill left out
doc/layout.png: $(SRS_BUILD)/final/srs.odb flow/picture_cells.tcl flow/units.tcl flow/picture.py
	STAGE_IN=$< PICTURE_CELLS=$(SRS_BUILD)/final/cells.txt \
	  $(PNR_CMD) -log $(SRS_BUILD)/final/picture.log flow/picture_cells.tcl > /dev/null 2>&1 \
	  || (tail -5 $(SRS_BUILD)/final/picture.log; exit 1)
	python3 flow/picture.py $(SRS_BUILD)/final/cells.txt $@ --scale 1.25

# hand-off views: abstract, timing models at three corners, netlist, parasitics, GDS and both constraint files
SRS_VIEWS = $(SRS_BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typical = $(TYPICAL_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
OPENROAD ?= openroad

# write_timing_model counts an input's driving cell into every arc of that input, so the models are written
# from a copy of the functional constraints without it
$(SRS_VIEWS)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

define srs_view_model
$(SRS_VIEWS)/srs_$(1).lib: $(SRS_BUILD)/final/srs.odb $(SRS_BUILD)/final/srs.spef $(SRS_VIEWS)/func_model.sdc flow/views.tcl flow/setup.tcl
	STAGE_IN=$$< STAGE_DIR=$$(@D) VIEW_CORNER=$(1) VIEW_SPEF=$(SRS_BUILD)/final/srs.spef STAGE_SDC=$(SRS_VIEWS)/func_model.sdc \
	  STAGE_LIBS="$$(VIEW_LIBS_$(1))" $(PNR_CMD) -log $$(@D)/views_$(1).log flow/views.tcl > /dev/null 2>&1 \
	  || (tail -20 $$(@D)/views_$(1).log; rm -f $$@; exit 1)
	@if grep -E $(PNR_FATAL_MESSAGES) $$(@D)/views_$(1).log; then rm -f $$@; exit 1; fi
	@sed -n '/^clk_/p; /model: /,$$$$p' $$(@D)/views_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call srs_view_model,$(corner))))

# the abstract is written in the slow corner's session
$(SRS_VIEWS)/srs.lef: $(SRS_VIEWS)/srs_slow.lib
	@test -f $@

$(SRS_VIEWS)/srs.v $(SRS_VIEWS)/srs.spef $(SRS_VIEWS)/srs.gds: $(SRS_VIEWS)/%: $(SRS_BUILD)/final/%
	@mkdir -p $(@D)
	cp $< $@
$(SRS_VIEWS)/func.sdc $(SRS_VIEWS)/shift.sdc: $(SRS_VIEWS)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

SRS_VIEW_FILES = srs.lef $(foreach corner,$(VIEW_CORNERS),srs_$(corner).lib) srs.v srs.spef srs.gds func.sdc shift.sdc

# every view is read back as the chip reads it: the abstract with each model by the timer under a wrapper,
# and the GDS by KLayout against the die of the DEF
.PHONY: srs-views
srs-views: $(addprefix $(SRS_VIEWS)/,$(SRS_VIEW_FILES))
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_DIR=$(SRS_VIEWS) VIEW_CORNER=$$corner $(OPENROAD) -exit -no_splash -log $(SRS_VIEWS)/read_$$corner.log \
	    flow/views_read.tcl > /dev/null 2>&1; status=$$?; \
	  grep -E "^(read back|VIEWS READ)" $(SRS_VIEWS)/read_$$corner.log; \
	  test $$status -eq 0 && grep -q "^VIEWS READ PASS$$" $(SRS_VIEWS)/read_$$corner.log || exit 1; \
	done
	python3 flow/views_gds.py $(SRS_VIEWS)/srs.gds $(SRS_BUILD)/final/srs.def
	@ls $(SRS_VIEWS)
