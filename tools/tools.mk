# Tool names and options

# Tools by step
SYNTH  ?= gatesyn
PNR    ?= laypnr
SIM    ?= poppy
EQUIV  ?= eqcheck

# Threads, pinned so that results repeat exactly
THREADS ?= 4

# Synthesis, with its settings passed in the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route, which reads OpenROAD Tcl
PNR_FLAGS ?= -no_init -no_splash -exit -threads $(THREADS)
PNR_RUN    = $(PNR) $(PNR_FLAGS)

# Constraint check
# --no-guess ends the run at a name that matches nothing and at every gap
# that check_setup finds. The asynchronous resets have no input delay on
# purpose, so that one finding passes here and the script judges it by name.
SDC_CHECK_SCRIPT := tools/check_sdc.tcl
SDC_CHECK_RUN     = $(PNR) $(PNR_FLAGS) --no-guess \
                    --allow 'STA-9760:input port(s) missing set_input_delay' $(SDC_CHECK_SCRIPT)

# Simulation of one testbench: files list, then top
SIM_FLAGS ?=
SIM_RUN    = $(SIM) sim $(SIM_FLAGS) -f $(1) --top $(2)

# Equivalence
# The reference is the RTL as written, less the outputs that only scan
# drives; the job runs in the real folder, with its inputs one level below.
EQUIV_WALL ?= 1800
EQUIV_REF   = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(1)) $(addprefix --remove-port ,$(2)) \
              --findings $(3).findings -o $(3) $(4)
EQUIV_JOB   = python3 tools/eqcheck_job.py
EQUIV_RUN   = cd $$(realpath $(1)) && $(EQUIV) --config job.yaml

# Simulation of a routed netlist with the kit's cell models, from an unknown
# start: no initialisation, specify paths and timing checks off
SIM_NETLIST_FLAGS ?= -nospecify --threads $(THREADS)
SIM_NETLIST_RUN    = $(SIM) sim $(SIM_NETLIST_FLAGS) -f $(1) --top $(2)
