# Die outline
# Written by 'make outline' (flow/size_outline.tcl) from the synthesized netlist of pex_base.
# Cell area 943238 um2 with 7305 flops at scan area, utilization 47.95%.

set die_width 2343.36
set die_height 1562.24
set outline_cell_area 943238
