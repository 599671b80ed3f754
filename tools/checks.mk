# simulator command lines of the own checks; the scripts fill in {files}, {top} and {vectors}
SIM_THREADS ?= 4
SCAN_SIM_CMD = poppy sim -f {files} --top {top} -nospecify --threads $(SIM_THREADS) +vectors={vectors}
RESET_SIM_CMD = poppy sim -f {files} --top {top} -nospecify --threads $(SIM_THREADS)
PHASE_SIM_CMD = poppy sim -f {files} --top {top} -nospecify --threads $(SIM_THREADS)
export SCAN_SIM_CMD RESET_SIM_CMD PHASE_SIM_CMD
