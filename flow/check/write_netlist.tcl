# Writes a placed level's netlist, scan flops and chains included, for the checks' simulations.
# FLOW_LEVEL names the level, FLOW_NETLIST the file to write.
set level $env(FLOW_LEVEL)
read_db build/flow/$level/place.odb
write_verilog $env(FLOW_NETLIST)
