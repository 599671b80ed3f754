KLAYOUT ?= klayout

# repair on extracted wires uses the router's own command, so the stage's script stands here; it runs at
# each corner in shift, then the fast corner and last the slow corner in functional mode
define srs_eco_stage
$(SRS_BUILD)/$(1)/srs.odb: $(2) tools/eco.tcl flow/hold_gap.tcl flow/setup.tcl constraints/func.sdc
	@mkdir -p $$(@D)
	STAGE_IN=$$< STAGE_OUT=$$@ NETLIST=$(SRS_BUILD)/synth/srs.v STAGE_DIR=$$(@D) \
	  $(PNR_CMD) -log $$(@D)/$(1).log tools/eco.tcl > /dev/null 2>&1 || (tail -30 $$(@D)/$(1).log; exit 1)
	@if grep -E $(PNR_FATAL_MESSAGES) $$(@D)/$(1).log; then rm -f $$@; exit 1; fi
endef

$(eval $(call srs_eco_stage,eco_shift,$(SRS_BUILD)/clock_balance/srs.odb))
$(eval $(call srs_eco_stage,eco_shift_slow,$(SRS_BUILD)/eco_shift/srs.odb))
$(eval $(call srs_eco_stage,eco_fast,$(SRS_BUILD)/eco_shift_slow/srs.odb))
$(eval $(call srs_eco_stage,eco,$(SRS_BUILD)/eco_fast/srs.odb))
$(SRS_BUILD)/eco_fast/srs.odb: private export STAGE_LIBS = $(FAST_LIBS)
$(SRS_BUILD)/eco_shift/srs.odb: private export STAGE_LIBS = $(FAST_LIBS)
$(SRS_BUILD)/eco_shift/srs.odb: private export STAGE_SDC = $(SHIFT_SDC)
$(SRS_BUILD)/eco_shift_slow/srs.odb: private export STAGE_SDC = $(SHIFT_SDC)
$(SRS_BUILD)/eco_shift/srs.odb $(SRS_BUILD)/eco_shift_slow/srs.odb: constraints/shift.sdc
$(SRS_BUILD)/eco_shift/srs.odb: private export ECO_HOLD_GAP = $(SHIFT_HOLD_GAP)
$(SRS_BUILD)/eco_fast/srs.odb: private export ECO_HOLD_GAP = $(FAST_HOLD_GAP)
# the last round sees the scan-enable tree, which case analysis hides from the timer in both modes
$(SRS_BUILD)/eco/srs.odb: private export ECO_FREE_PORTS = scan_en 0
# and takes every gain (tools/eco.tcl), but leaves the hold buffers and clock nets of the registers padded
# in shift as they are (flow/hold_gap.tcl)
$(SRS_BUILD)/eco/srs.odb: private export ECO_ALL_GAINS = 1
$(SRS_BUILD)/eco/srs.odb: private export ECO_KEEP_HOLD = $(SHIFT_HOLD_GAP) $(FAST_HOLD_GAP)

# clock nets that routing left slow are routed again on the upper layers, and their drivers take the strongest
# clock buffer (tools/clock_eco.tcl; r55 read 178 ps of slew on one gated branch of clk_line and 88 ps of skew).
# It runs before the timing rounds, which then repair hold on the clocks as they end: run after them on r55, it
# made launching branches up to 40 ps earlier, and the sign-off read hold in shift at the fast corner 17.7 ps
# short on scan hops between store entries
export CLOCK_ECO_SLEW_PS = 100
export CLOCK_ECO_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_ECO_LAYERS = M6-M7
export CLOCK_ECO_GATE = ICGx4
$(SRS_BUILD)/clock_eco/srs.odb: $(SRS_BUILD)/route_close/srs.odb tools/clock_eco.tcl flow/setup.tcl constraints/func.sdc
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ NETLIST=$(SRS_BUILD)/synth/srs.v STAGE_DIR=$(@D) \
	  $(PNR_CMD) -log $(@D)/clock_eco.log tools/clock_eco.tcl > /dev/null 2>&1 || (tail -30 $(@D)/clock_eco.log; exit 1)
	@if grep -E $(PNR_FATAL_MESSAGES) $(@D)/clock_eco.log; then rm -f $@; exit 1; fi

# early leaf nets of the routed trees get a chain of buffers before their loads (tools/clock_balance.tcl; r57 read
# 95.7 ps of skew within clk_line, where only 467 of its 52,961 registers arrived more than 80 ps before the latest).
# The spread leaves 8 ps of the 80 ps limit for the timing rounds that follow, and a step is the delay of one
# buffer before a leaf's load at the slow corner: a trial of the stage on r57's routed database put one BUFx4 before
# each of 178 leaf nets, which took the earliest clk_line pin from 504.7 to 528.7 ps and the clk_queue tree's
# banks from 498.9 to 516.4 ps, for a spread of 71.8 and 69.0 ps.
export CLOCK_BALANCE_CLOCKS = clk_line clk_queue clk_sched
export CLOCK_BALANCE_SPREAD_PS = 72
export CLOCK_BALANCE_STEP_PS = 22
export CLOCK_BALANCE_CELL = BUFx4_ASAP7_75t_SL
export CLOCK_BALANCE_SLACK_PS = 5
$(SRS_BUILD)/clock_balance/srs.odb: $(SRS_BUILD)/clock_eco/srs.odb tools/clock_balance.tcl flow/setup.tcl constraints/func.sdc
	@mkdir -p $(@D)
	STAGE_IN=$< STAGE_OUT=$@ NETLIST=$(SRS_BUILD)/synth/srs.v STAGE_DIR=$(@D) CLOCK_SOURCE_REGISTERS="$(CLOCK_SOURCE_REGISTERS)" \
	  $(PNR_CMD) -log $(@D)/clock_balance.log tools/clock_balance.tcl > /dev/null 2>&1 || (tail -30 $(@D)/clock_balance.log; exit 1)
	@if grep -E $(PNR_FATAL_MESSAGES) $(@D)/clock_balance.log; then rm -f $@; exit 1; fi

# gds from the final def, with the kit's cell layouts as instances and the platform's layer map; the
# technology file names its lefs relative to the def's folder, or the vias of the def are lost
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# the fake SRAMs have no layout
GDS_ALLOW_EMPTY = fake.*
# the platform's technology file streams the DEF's placement blockages onto 31/0, a layer outside the kit's
# map, and the keep-outs around the banks reach 0.9 um past the die, so the GDS is streamed without them

$(SRS_BUILD)/final/srs.gds: $(SRS_BUILD)/final/srs.def tools/backend.mk
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/srs.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(@D) --use-relative-paths
	sed -i 's#<produce-placement-blockages>true<#<produce-placement-blockages>false<#' $(@D)/srs.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=srs -rd in_def=$< -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" -rd layer_map="" -rd tech_file=$(@D)/srs.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; rm -f $@; exit 1)
	@if grep -E "ERROR|\[ERROR" $(@D)/gds.log; then rm -f $@; exit 1; fi
