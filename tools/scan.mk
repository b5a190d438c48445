# Scan flush simulator

# The team simulator compiles and runs the scan flush of the routed netlist
# at once, in four states. The run is short, so it takes one thread, and the
# build at most SCAN_THREADS.
SCAN_THREADS ?= 3
SCAN_SIM ?= poppy sim --timescale 1ns/1ps --threads 1 --build-threads $(SCAN_THREADS)
