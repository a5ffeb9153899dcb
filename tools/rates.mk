# Runner of the measurement testbench, included by the Makefile.

# tools/rates_check.sh WORK_DIR +PLUSARG..., in poppy
RATES_JOB = PIN_CPUS=$(PIN_CPUS) tools/rates_check.sh
