# Extraction of a hand-off GDS for the comparison with its netlist with
# supplies. The SRAMs are loaded first as the kit's abstract views, which the
# GDS does not replace, so that they come out as black boxes with their pins.
foreach view $::env(PG_LVS_SRAM_VIEWS) {
  load $view -force
}
gds noduplicates true
gds readonly true
gds read $::env(PG_LVS_GDS)
load $::env(PG_LVS_TOP)
select top cell
extract no capacitance
extract no coupling
extract no resistance
extract no adjust
extract all
ext2spice lvs
ext2spice blackbox on
ext2spice -o $::env(PG_LVS_TOP).spice
quit -noprompt
