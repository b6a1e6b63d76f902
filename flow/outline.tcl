# Die outline
# Written by 'make outline' (flow/size_outline.tcl) from the synthesized netlist of pex_base.
# Cell area 928200 um2 with 7305 flops at scan area, utilization 47.97%.

set die_width 2331.84
set die_height 1554.56
set outline_cell_area 928200
