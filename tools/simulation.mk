# SIMULATION
# The project's own checks run their benches through simulate.sh, which holds the simulator's command and
# options. SIM_THREADS sets its thread count.
SIMULATE_RUN = $(PROJECT_ROOT)/tools/simulate.sh
