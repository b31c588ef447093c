# Simulator recipe of the saturation ECO's bench runs
# Release 1.5 (commit 92f7cc2) runs it. The counters saturate in the RTL since, so no make file includes it.

POPPY ?= poppy
SATURATE_SIM_THREADS := 2
SATURATE_SIM_TIMEOUT := 600
SATURATE_SIM_SETTINGS := poppy sim threads=$(SATURATE_SIM_THREADS) seed=1

# Compile and run one bench in four states, all output into one log.
#   $(call run_saturate_sim,TOP,FILE LIST,PLUSARGS,LOG)
run_saturate_sim = timeout $(SATURATE_SIM_TIMEOUT) $(POPPY) sim --threads $(SATURATE_SIM_THREADS) \
  --build-threads $(SATURATE_SIM_THREADS) --seed 1 --top $(1) -f $(2) $(3) > $(4) 2>&1
