# SIMULATION
# Four-state runs in the team simulator, which compiles and runs in one command. The caller appends the
# run's plusargs. Registers start unknown unless a run asks otherwise.
SIM_TOOL := poppy
SIM_BUILD_THREADS := 4

# $(call four_state_sim,top,sources and defines)
four_state_sim = $(SIM_TOOL) sim --top $(1) --seed 1 --threads 1 --build-threads $(SIM_BUILD_THREADS) $(2)

.PHONY: bench-poppy

bench-poppy: bench-four-state
