# Tool commands and options, included by the top Makefile.

THREADS ?= 8
PIN_CPUS ?= 0-7
PINNED = taskset -c $(PIN_CPUS)

SYNTH_TOOL = gatesyn
ROUTER_TOOL = laypnr

# synthesis
SYNTH_RUN = $(PINNED) $(SYNTH_TOOL) tools/synth.tcl

# place and route: the router reads OpenROAD's Tcl
ROUTER_RUN = $(PINNED) $(ROUTER_TOOL) -exit -no_splash -no_init -threads $(THREADS)
# the router's own settings for the Liberty models of the hand-off
MODEL_HOOK = tools/model_session.tcl

# equivalence: the reference, then two eqcheck jobs (tools/eqcheck/run.sh)
EQUIV_JOB = THREADS=$(THREADS) PIN_CPUS=$(PIN_CPUS) tools/eqcheck/run.sh
EQUIV_INPUTS = tools/eqcheck/run.sh tools/eqcheck/synthesis.yaml tools/eqcheck/layout.yaml tools/eqcheck/strip_ports.py \
    tools/eqcheck/tie_spares.py

# equivalence of the stepping's ECO: its final netlist against the frozen one (tools/eqcheck/eco.sh)
EQUIV_ECO_JOB = THREADS=$(THREADS) PIN_CPUS=$(PIN_CPUS) tools/eqcheck/eco.sh
EQUIV_ECO_INPUTS = tools/eqcheck/eco.sh tools/eqcheck/eco.yaml tools/eqcheck/strip_ports.py

# gated SRAM port clocks against the macro models: tools/sram_gate.sh SOURCE_ROOT WORK_DIR, in poppy
SRAM_GATE_JOB = PIN_CPUS=$(PIN_CPUS) tools/sram_gate.sh

# module-level testbenches of the mutant survivors: tools/module_check.sh WORK_DIR TOP FILE..., in poppy
MODULE_CHECK_JOB = PIN_CPUS=$(PIN_CPUS) tools/module_check.sh

# top-level testbench of a source copy on a gate netlist: tools/netlist_bench.sh SOURCE NETLIST WORK_DIR [FILTER], in poppy
NETLIST_BENCH_JOB = PIN_CPUS=$(PIN_CPUS) THREADS=$(THREADS) tools/netlist_bench.sh
