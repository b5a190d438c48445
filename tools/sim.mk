# Simulator commands
# The team simulator runs the controller simulation and the four-state run.
SIM ?= poppy sim --timescale 1ps/1ps
SIM_VERSION_CMD ?= poppy --version
