# simulator command lines for the project's own checks
SIM_THREADS = 4

# RTL run, four states: $(call sim_rtl,FILE_LIST,TOP,SEED,PLUSARGS)
sim_rtl = $(SIM) sim --timescale 1ns/1ps --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) $(4)

# netlist run with cell models and no timing: $(call sim_netlist,FILE_LIST,TOP,SEED,INCLUDE_DIR)
sim_netlist = $(SIM) sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3) -I $(4)
