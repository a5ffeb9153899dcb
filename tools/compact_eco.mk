# Tool commands of revision mcdi_compact_eco, included by flow/compact_eco.mk

# equivalence of the ECO's netlist with the synthesized patched RTL (tools/eqcheck/compact_eco.sh)
EQUIV_COMPACT_ECO_JOB = THREADS=$(THREADS) PIN_CPUS=$(PIN_CPUS) tools/eqcheck/compact_eco.sh
EQUIV_COMPACT_ECO_INPUTS = tools/eqcheck/compact_eco.sh tools/eqcheck/meco.yaml tools/eqcheck/strip_ports.py tools/eqcheck/tie_spares.py

# True when the job in folder $(1) failed because registers of one side have no partner
EQUIV_UNPAIRED_TEST = grep -q 'rest on registers without partner' $(1)/meco.log
