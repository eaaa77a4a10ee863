# ==============================================================================
# sim.mk : simulator command lines
# ==============================================================================

SIMULATOR := poppy

# Four-state run of a file list. The simulator starts every register at X
# and exits 1 on $error or a failed assertion.
#   $(SIM_FOUR_STATE) -f FILES.f --top TOP
SIM_FOUR_STATE = $(SIMULATOR) sim --seed 1 --threads 8

# The same simulator on a gate netlist, with the kit's timing left out.
SIM_GATES = $(SIM_FOUR_STATE) -nospecify
