# colobus_spg gate-level simulator

# The simulator that the own checks run on the layout's netlist
export GATE_SIM := $(abspath tools/gate_sim.sh)
