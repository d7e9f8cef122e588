# Comparison of the extracted GDS with the netlist with supplies, whose
# standard cells are the kit's subcircuits and whose SRAMs are empty ones.
set layout [readnet spice $::env(PG_LVS_EXTRACTED)]
set source [readnet spice $::env(PG_LVS_CELLS)]
readnet spice $::env(PG_LVS_STUBS) $source
readnet verilog $::env(PG_LVS_NETLIST) $source
lvs "$layout $::env(PG_LVS_TOP)" "$source $::env(PG_LVS_TOP)" $::env(PG_LVS_SETUP) $::env(PG_LVS_REPORT) -json
quit
