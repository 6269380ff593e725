# Timed netlist run of a ring reset against an update
