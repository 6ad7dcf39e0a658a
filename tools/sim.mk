#==============================================================================
# sim.mk
# Command lines of the simulator for the project's own checks
#==============================================================================

SIM_THREADS ?= 4

#---- Scan shift ----
# The chain check appends the models, the netlists, its bench and plusargs.
# Netlists run from an unknown state with the cell models' timing left out.
SIM_SCAN := poppy sim -nospecify --threads $(SIM_THREADS) --timescale 1ns/1ps --top scan_shift_tb

#---- Reset from an unknown state ----
SIM_RESET_RTL     := poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top reset_x_tb
SIM_RESET_NETLIST := poppy sim -nospecify --threads $(SIM_THREADS) --timescale 1ns/1ps --top reset_x_tb

#---- Testbench ----
# The seed sweep appends the models, sources, bench and plusargs.
SIM_BENCH := poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top vse_cluster_tb
