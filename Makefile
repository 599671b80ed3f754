SHELL := bash
.DEFAULT_GOAL := help

include flow/flow.mk
include tools/equiv.mk
include checks/checks.mk

SIGNOFF_CONFIG = signoff/srs.toml

.PHONY: help lint bench function mutants coverage early signoff ci ci-function ci-flow ci-equiv ci-early ci-floorplan

help:
	@echo "make lint | bench | function | srs-synth | srs-place | srs-final | srs-views | ci | signoff"

# all RTL in one Verilator lint pass
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module srs checks/lint.vlt \
	  $(SRS_RTL) tb/models/*.sv $(addprefix -v ,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# the bench with its coverage and mutants, all from the RTL
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

early: $(SRS_BUILD)/detail_place/srs.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

# the whole level from the checkout to GDS, then the sign-off and the own checks, which run whatever the
# sign-off's verdict; the target fails when either fails
signoff: srs-final
	@$(SIGNOFF) run $(SIGNOFF_CONFIG); verdict=$$?; \
	$(MAKE) --no-print-directory srs-own-checks CHECK_DB=$(SRS_BUILD)/eco/srs.odb \
	  CHECK_SPEF=$(SRS_BUILD)/final/srs.spef CHECK_NETLIST=$(SRS_BUILD)/final/srs.v; own=$$?; \
	test $$verdict -eq 0 -a $$own -eq 0

# landing checks: each step runs even when an earlier one fails, and the last line counts them
CI_STEPS = ci-function ci-flow ci-equiv ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: function

ci-flow: srs-place

ci-equiv: srs-equiv

ci-early: early

ci-floorplan: srs-floorplan-check
