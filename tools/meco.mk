# Tool commands of revision mcdi_meco, included by flow/meco.mk

# equivalence of the ECO's netlist with the synthesized patched RTL (tools/eqcheck/meco.sh)
EQUIV_MECO_JOB = THREADS=$(THREADS) PIN_CPUS=$(PIN_CPUS) tools/eqcheck/meco.sh
EQUIV_MECO_INPUTS = tools/eqcheck/meco.sh tools/eqcheck/meco.yaml tools/eqcheck/strip_ports.py tools/eqcheck/tie_spares.py
EQUIV_MECO_WORK = $(MECO_DIR)/eqcheck
