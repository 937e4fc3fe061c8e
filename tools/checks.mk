# Tool commands of the project's own checks

CHECK_THREADS = 4

# Simulation in four states, with the kit's cell and SRAM models and their
# specify blocks off
SIMULATOR_VERSION := $(shell poppy --version 2>&1)
check_simulator = poppy sim -nospecify --threads $(CHECK_THREADS) --top $(1) -f

# Sessions on a layout database, for netlists and for clock and cell figures
check_layout = $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) $(1)

# Equivalence of the placed scan netlist and the RTL, with scan_out taken off the
# reference, and scan_en held at 0 by the job
placed_reference = gatesyn ref --top mce $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) --remove-port scan_out \
	--findings $(1)/findings.txt -o $(1)/inputs/ref.v
PLACED_EQUIVALENCE_TEMPLATE = tools/eqcheck/placed_job.yaml
PLACED_EQUIVALENCE_JOB = sed -e 's|@KIT_REF@|$(KIT_REF)|g' -e 's|@THREADS@|$(CHECK_THREADS)|' $(PLACED_EQUIVALENCE_TEMPLATE)
