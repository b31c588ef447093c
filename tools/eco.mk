# Simulator recipe of the ECO's bench runs

POPPY ?= poppy
ECO_SIM_THREADS := 2
ECO_SIM_TIMEOUT := 600
ECO_SIM_SETTINGS := poppy sim threads=$(ECO_SIM_THREADS) seed=1

# Compile and run one bench in four states, all output into one log.
#   $(call run_eco_sim,TOP,FILE LIST,PLUSARGS,LOG)
run_eco_sim = timeout $(ECO_SIM_TIMEOUT) $(POPPY) sim --threads $(ECO_SIM_THREADS) --build-threads $(ECO_SIM_THREADS) \
  --seed 1 --top $(1) -f $(2) $(3) > $(4) 2>&1
