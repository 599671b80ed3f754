include tools/checks.mk

# the database and netlist under check, and where the results go
CHECK_DB ?= $(SRS_BUILD)/detail_place/srs.odb
CHECK_SPEF ?=
CHECK_DIR ?= $(SRS_BUILD)/checks
CHECK_NETLIST ?= $(CHECK_DIR)/srs.v
CHECK_RTL_NETLIST ?= $(SRS_BUILD)/synth/srs.v
CHECK_THREADS ?= 4
# the clock checks read the slow libraries, or with CHECK_CORNER=fast the fast ones
CHECK_CORNER ?= slow
CHECK_LIBS_slow = $(SLOW_LIBS)
CHECK_LIBS_fast = $(FAST_LIBS)

# limits
UTILIZATION_LIMIT_PCT = 52
SLVT_LIMIT_PCT = 35
SKEW_LIMIT_PS = 80
CLOCK_SOURCE_REGISTERS = u_clock_reset/queue_divider*/CLK u_clock_reset/sched_divider*/CLK
INSERTION_LIMITS_PS = clk_line 420 clk_queue 420 clk_sched 420 clk_fabric 350 clk_scan 420

export CHECK_DB CHECK_SPEF CHECK_DIR CHECK_THREADS UTILIZATION_LIMIT_PCT SLVT_LIMIT_PCT SKEW_LIMIT_PS CLOCK_SOURCE_REGISTERS INSERTION_LIMITS_PS

CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS = $(wildcard tb/models/*.sv)

# the skew check in shift reads the trees and crossings that the functional run wrote at the same corner,
# so it runs second
OWN_CHECKS = check-utilization check-slvt check-skew-func check-skew-shift check-skew-func-fast \
  check-skew-shift-fast check-insertion-func check-insertion-shift check-scan-shift check-reset-x check-divider-phase
SKEW_RUNS = func_slow func_fast shift_slow shift_fast

.PHONY: srs-own-checks $(OWN_CHECKS)

# the skew runs' crossing reports are joined into crossing_skew.rpt
srs-own-checks:
	@rm -f $(CHECK_DIR)/crossing_skew_*.rpt; passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own checks: $$step failed"; fi; \
	done; \
	cat $(foreach run,$(SKEW_RUNS),$(CHECK_DIR)/crossing_skew_$(run).rpt) > $(CHECK_DIR)/crossing_skew.rpt 2>/dev/null; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# a layout check passes only on exit 0 with its own PASS line in the log; the clock checks name a corner
define layout_check
@mkdir -p $(CHECK_DIR)
@CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBS="$(CHECK_LIBS_$(or $(3),slow))" \
  $(PNR_CMD) -log $(CHECK_DIR)/$(1)$(if $(2),_$(2))$(if $(3),_$(3)).log checks/$(1).tcl > /dev/null 2>&1; status=$$?; \
  grep -v -E "^(read|wrote) |^\[INFO|^generated-by" $(CHECK_DIR)/$(1)$(if $(2),_$(2))$(if $(3),_$(3)).log; \
  test $$status -eq 0 && grep -q -E "^[A-Z ]+ PASS$$" $(CHECK_DIR)/$(1)$(if $(2),_$(2))$(if $(3),_$(3)).log
endef

check-utilization:
	$(call layout_check,utilization)

check-slvt:
	$(call layout_check,slvt_share)

check-skew-func:
	$(call layout_check,clock_skew,func,$(CHECK_CORNER))

check-skew-shift:
	$(call layout_check,clock_skew,shift,$(CHECK_CORNER))

check-skew-func-fast:
	$(call layout_check,clock_skew,func,fast)

check-skew-shift-fast:
	$(call layout_check,clock_skew,shift,fast)

check-insertion-func:
	$(call layout_check,insertion_delay,func,$(CHECK_CORNER))

check-insertion-shift:
	$(call layout_check,insertion_delay,shift,$(CHECK_CORNER))

$(CHECK_DIR)/srs.v: $(CHECK_DB)
	@mkdir -p $(@D)
	CHECK_NETLIST=$@ $(PNR_CMD) -log $(CHECK_DIR)/write_netlist.log checks/write_netlist.tcl > /dev/null 2>&1 \
	  || (tail -5 $(CHECK_DIR)/write_netlist.log; exit 1)

check-scan-shift: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@python3 checks/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/scan_shift --cells $(CELL_MODELS) \
	  --models $(MACRO_MODELS) --testbench checks/scan_shift_tb.sv | tee $(CHECK_DIR)/scan_shift.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q "^SCAN SHIFT PASS$$" $(CHECK_DIR)/scan_shift.log

# the synthesized netlist runs too where it exists
check-reset-x:
	@mkdir -p $(CHECK_DIR)
	@python3 checks/reset_x.py --rtl $(SRS_RTL) $(if $(wildcard $(CHECK_RTL_NETLIST)),--netlist $(CHECK_RTL_NETLIST)) \
	  --work $(CHECK_DIR)/reset_x --cells $(CELL_MODELS) --models $(MACRO_MODELS) --testbench checks/reset_x_tb.sv \
	  | tee $(CHECK_DIR)/reset_x.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q "^RESET X PASS$$" $(CHECK_DIR)/reset_x.log

# the dividers' phase after a reset, after a reset of the line domain alone and after shift, on the RTL and
# on the netlist under check
check-divider-phase: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@python3 checks/divider_phase.py --rtl $(SRS_RTL) --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/divider_phase \
	  --cells $(CELL_MODELS) --models $(MACRO_MODELS) --testbench checks/divider_phase_tb.sv \
	  | tee $(CHECK_DIR)/divider_phase.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q "^DIVIDER PHASE PASS$$" $(CHECK_DIR)/divider_phase.log
