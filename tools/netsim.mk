# Netlist simulation

# Four-state simulation of netlists with the kit's cell models, timing off.
# A check appends its file list, then its plusargs.
NETSIM_THREADS ?= 3
NETSIM_WORDS = --timescale 1ns/1ps -nospecify -DFUNCTIONAL --threads $(NETSIM_THREADS) \
    --build-threads $(NETSIM_THREADS)
netsim_command = $(SIM) $(NETSIM_WORDS) --top $(1) -f
