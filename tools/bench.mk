# Simulator commands of the long bench runs

# Build the bench in two states with the simulator's Verilator interface and one simulation thread
BENCH_BUILD_JOBS ?= 2
bench_build = poppy verilate --binary --timing -O2 --build-jobs $(BENCH_BUILD_JOBS) --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps --top-module mce_tb -Mdir $(1)
BENCH_PROGRAM = Vmce_tb

# Start a netlist's registers and memories from random values, so that only its resets set them
BENCH_NETLIST_OPTIONS = --x-initial unique --x-assign unique
BENCH_NETLIST_PLUSARGS = +verilator+rand+reset+2
