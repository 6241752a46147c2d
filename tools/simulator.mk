# SIMULATOR
# Four-state simulation of a small top; the caller appends the top's name and its sources.
SIM_RUN_TOP = poppy sim --threads 1 --build-threads 1 --top
