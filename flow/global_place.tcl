# Global placement and electrical repair

source flow/common.tcl
open_stage 4_pdn
source $out/regions.tcl
set_routing_layers -signal $route_layers
foreach {layer adjustment} $global_route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Keep logic out of the strip beside the keep-out, which only repeaters may use
create_blockage -soft -region [list $strip_x0 $core_y0 $strip_x1 $keepout_y]

# Thin the channels between facing SRAM rows, whose mouths clog in global routing
create_blockage -max_density $channel_density -region [list $core_x0 $c1_y0 $strip_x0 $c1_y1]
create_blockage -max_density $channel_density -region [list $core_x0 $c2_y0 $strip_x0 $c2_y1]

# No padding, and timing-driven buffering not kept inside the placer: either raised the target density to
# 0.98 and packed the lanes' region to 80-88% in 100 um windows, where the tree's buffers then had no room
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# Drop the channel limits, which the legalizer would take as hard blockages
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Stitch the scan chains in placement order
source flow/scan_chains.tcl
stitch_scan_chains $scan_chains clk_core clk_host $out/reports/scan_chains.txt

# Fail on unconstrained endpoints and other constraint gaps
if {![check_setup -verbose]} {
  error "check_setup found unconstrained or unclocked logic"
}

# Give every eight constant pins a tie cell beside them: one tie drove 1,716 reset pins of registers without a reset
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout -separation 1 -max_fanout 8 [join $tie /]
}

# Repair slew, capacitance, fanout and long wires on the placed estimate
estimate_parasitics -placement
repair_design
report_design_area

report_timing_stage 5_global_place
save_stage 5_global_place
