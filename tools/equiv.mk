EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1200

SRS_MACROS = fakeram_256x128 fakeregfile_32x46

# The checker refuses paths through links and inputs in its own folder, so it runs in the resolved folder
# with its inputs one below. Only exit 0 passes: 1 is a difference, 2 no answer.
.PHONY: srs-equiv
# the netlist of the last stage that the landing checks build
EQUIV_STAGE ?= detail_place
srs-equiv: $(SRS_BUILD)/$(EQUIV_STAGE)/srs.odb
	@mkdir -p $(SRS_BUILD)/equiv/in
	@rm -f $(SRS_BUILD)/equiv/in/* $(SRS_BUILD)/equiv/job.yaml $(SRS_BUILD)/equiv/report.json $(SRS_BUILD)/equiv/eqcheck.log
	$(GATESYN) ref --top srs $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(SRS_MACROS)) \
	  --remove-port scan_out --findings $(SRS_BUILD)/equiv/in/ref.findings -o $(SRS_BUILD)/equiv/in/ref.v $(SRS_RTL) \
	  > $(SRS_BUILD)/equiv/ref.log 2>&1 || (grep -E "ERROR" $(SRS_BUILD)/equiv/ref.log; exit 1)
	EQUIV_DIR=$$(realpath $(SRS_BUILD)/equiv) EQUIV_DB=$< EQUIV_STAGES=$$(realpath $(SRS_BUILD)/synth/stages) \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
	  $(PNR_CMD) -log $(SRS_BUILD)/equiv/job.log tools/equiv_job.tcl > /dev/null 2>&1 || (tail -10 $(SRS_BUILD)/equiv/job.log; exit 1)
	cd $$(realpath $(SRS_BUILD)/equiv) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "srs-equiv: eqcheck exit $$status"; fi; exit $$status
