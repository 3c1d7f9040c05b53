# Command lines of the project's own sign-off checks. The Liberty list comes from tools/equivalence.mk.

# simulation models of the standard cells, from the slow corner's Liberty: OUTPUT
CELL_MODELS_RUN = $(PIN) gatesyn models $(foreach lib,$(slow_cell_libraries),--lib $(lib)) -o

# a level's ports as JSON: TOP FILES..
PORTS_RUN = $(PIN) gatesyn ports --top

# four-state simulation of a file list and a top; $error ends it with exit 1
CHECK_SIM_RUN = $(PIN) poppy sim --threads 4 --timescale 1ns/1ps --seed 1 -f $(1) --top $(2)
