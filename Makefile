SHELL := bash
.DEFAULT_GOAL := help

include flow/flow.mk
include tools/equiv.mk
include checks/checks.mk

SIGNOFF_CONFIG = signoff/srs.toml
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=

.PHONY: help lint bench bench-clients bench-misses bench-clients-misses function mutants coverage early signoff ci ci-function ci-flow ci-equiv ci-early ci-floorplan

help:
	@echo "make lint | bench | bench-clients | bench-misses | bench-clients-misses | function | srs-synth | srs-place | srs-final | srs-views | ci | signoff"

# all RTL in one Verilator lint pass
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module srs checks/lint.vlt \
	  $(SRS_RTL) tb/models/*.sv $(addprefix -v ,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The bench cannot set CLIENTS, so this builds it on a copy of the RTL with CLIENTS_TRIAL clients and runs the
# cases of one client alone at the line rate of its tributary (test alone). The simulation models of the macros and
# the clock gate cell are those of the bench run.
CLIENTS_TRIAL ?= 32
CLIENTS_DIR = build/clients-$(CLIENTS_TRIAL)
BENCH_MODELS = build/signoff/bench/bench/models.sv

$(BENCH_MODELS):
	$(MAKE) bench

bench-clients: $(BENCH_MODELS)
	rm -rf $(CLIENTS_DIR)
	mkdir -p $(CLIENTS_DIR)/rtl
	cp $(SRS_RTL) $(CLIENTS_DIR)/rtl/
	sed -i 's/localparam int CLIENTS = [0-9]*;/localparam int CLIENTS = $(CLIENTS_TRIAL);/' $(CLIENTS_DIR)/rtl/srs_pkg.sv
	grep -q 'localparam int CLIENTS = $(CLIENTS_TRIAL);' $(CLIENTS_DIR)/rtl/srs_pkg.sv
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(CLIENTS_DIR)/obj --cc --main --exe --prefix Vbench --top-module srs_tb -o bench \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -Itb -I$(CLIENTS_DIR)/rtl \
	  $(BENCH_MODELS) $(addprefix $(CLIENTS_DIR)/,$(SRS_RTL)) tb/srs_model.sv tb/srs_tb.sv > $(CLIENTS_DIR)/build.log 2>&1
	$(MAKE) -s -C $(CLIENTS_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $(CLIENTS_DIR)/build.log 2>&1
	$(CLIENTS_DIR)/obj/bench +verilator+seed+1 +test=alone +seed=13 > $(CLIENTS_DIR)/run.log 2>&1; \
	grep -E "^test |alone, requests|at the line rate:|^BENCH (PASS|FAIL)" $(CLIENTS_DIR)/run.log; grep -qx "BENCH PASS" $(CLIENTS_DIR)/run.log

# Seeds of the room case whose traffic still fills a bank write queue and refuses a packet at a word on the current RTL.
# They are listed misses, so this target fails while any of them does; it runs them on the bench that make bench builds.
ROOM_MISSES = 1295 1435
BENCH_BINARY = build/signoff/bench/bench/obj/bench

bench-misses: bench
	@mkdir -p build/misses; failed=0; \
	for seed in $(ROOM_MISSES); do \
	  $(BENCH_BINARY) +verilator+seed+1 +test=room +seed=$$seed > build/misses/room.$$seed.log 2>&1; \
	  if grep -qx "BENCH PASS" build/misses/room.$$seed.log; then echo "room seed $$seed: pass"; \
	  else echo "room seed $$seed: FAIL, $$(grep -m1 'BENCH ERROR' build/misses/room.$$seed.log | cut -c1-160)"; failed=1; fi; \
	done; test $$failed -eq 0

# The same for the bench that make bench-clients builds: a backlogged case at 32 clients that still refuses a packet.
CLIENTS_MISSES = backlog:310

bench-clients-misses: bench-clients
	@mkdir -p build/misses; failed=0; \
	for miss in $(CLIENTS_MISSES); do \
	  test=$${miss%%:*}; seed=$${miss##*:}; \
	  $(CLIENTS_DIR)/obj/bench +verilator+seed+1 +test=$$test +seed=$$seed > build/misses/clients.$$test.$$seed.log 2>&1; \
	  if grep -qx "BENCH PASS" build/misses/clients.$$test.$$seed.log; then echo "$$test seed $$seed: pass"; \
	  else echo "$$test seed $$seed: FAIL, $$(grep -m1 'BENCH ERROR' build/misses/clients.$$test.$$seed.log | cut -c1-160)"; failed=1; fi; \
	done; test $$failed -eq 0

# the bench with its coverage and mutants, all from the RTL
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# the early run and the landing checks judge the legalized placement with its scan chains, since global
# placement leaves cell centres inside the macros' keep-outs that legalization then clears (r22)
early: $(SRS_BUILD)/detail_place/srs.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

# the whole level from the checkout to GDS, then the sign-off and the own checks, which run whatever the
# sign-off's verdict; the target fails when either fails
signoff: srs-final
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS); verdict=$$?; \
	$(MAKE) --no-print-directory srs-own-checks CHECK_DB=$(SRS_BUILD)/case_slew/srs.odb \
	  CHECK_SPEF=$(SRS_BUILD)/final/srs.spef CHECK_NETLIST=$(SRS_BUILD)/final/srs.v; own=$$?; \
	test $$verdict -eq 0 -a $$own -eq 0

# landing checks: the function checks run beside the flow, and the checks of the placed design beside one
# another once the flow has passed; every step runs, and the last line counts them
CI_STEPS = ci-function ci-flow ci-equiv ci-early ci-floorplan
CI_PLACED_STEPS = ci-equiv ci-early ci-floorplan

ci:
	@mkdir -p build/ci; rm -f build/ci/*.log build/ci/*.status; \
	( $(MAKE) --no-print-directory ci-function > build/ci/ci-function.log 2>&1; echo $$? > build/ci/ci-function.status ) & \
	( $(MAKE) --no-print-directory ci-flow > build/ci/ci-flow.log 2>&1; status=$$?; echo $$status > build/ci/ci-flow.status; \
	  for step in $(CI_PLACED_STEPS); do \
	    if [ $$status -ne 0 ]; then echo "not run: the flow failed" > build/ci/$$step.log; echo 1 > build/ci/$$step.status; continue; fi; \
	    ( $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; echo $$? > build/ci/$$step.status ) & \
	  done; wait ) & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; cat build/ci/$$step.log; \
	  if [ "$$(cat build/ci/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: function

ci-flow: $(SRS_BUILD)/detail_place/srs.def

ci-equiv: srs-equiv

ci-early: early

ci-floorplan:
	$(MAKE) --no-print-directory srs-floorplan-check FLOORPLAN_CHECK_STAGE=detail_place
