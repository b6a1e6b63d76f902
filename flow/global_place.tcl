# Global placement and electrical repair

source flow/common.tcl
source flow/backend_common.tcl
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

# Thin the final revision's band M as the channels are. In run rel-final its cells filled 78% and 80% of the band's
# free area west and east of the column gap after detailed placement (69% and 74% in the base's run rel-base-2),
# the 86 edges that global routing left overflowed lay in and beside the band east of the gap (x 900 to 1,400 um),
# and the two-pin net of the worst path (u_correlator.data_q into high_q, -2.250 ns) took guides about 3.9 mm long
# for a span of 0.59 mm, out to x 1,872 um and back. The limit is chosen from the channels, whose 45% limit gave
# 33% to 38% after detailed placement: 80% is meant to leave the band near 63%, under the base's figures. The
# base's placement, which routed without overflow, stays as it is.
set final_band_density 80
if {$::env(FLOW_RUN) eq "pex_final"} {
  create_blockage -max_density $final_band_density -region [list $core_x0 $band_y0 $strip_x0 $band_y1]
}

# No padding, and timing-driven buffering not kept inside the placer: either raised the target density to
# 0.98 and packed the lanes' region to 80-88% in 100 um windows, where the tree's buffers then had no room
set place_options [list -routability_driven -density $place_density]
if {$place_timing_driven} {
  lappend place_options -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$place_options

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

# Split a list of pins by halves across their wider spread until each group has at most limit pins
proc split_by_location {pins limit} {
  if {[llength $pins] <= $limit} {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set ys [lmap pin $pins { lindex [$pin getAvgXY] 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap pin $pins { list [lindex [$pin getAvgXY] $axis] $pin }]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set high [lmap entry [lrange $sorted $half end] { lindex $entry 1 }]
  return [concat [split_by_location $low $limit] [split_by_location $high $limit]]
}

# Give every group of nearby constant pins a tie cell at its centre. One tie drove 1,716 reset pins of
# registers without a reset, and repair_tie_fanout gives each pin a tie of its own (8,689 cells, 95,000 um2).
proc cluster_tie_loads {master_name port limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  set originals [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $master ? $inst : [continue]} }]
  foreach inst $originals {
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach group [split_by_location $loads $limit] {
      set xs [lmap iterm $group { lindex [$iterm getAvgXY] 1 }]
      set ys [lmap iterm $group { lindex [$iterm getAvgXY] 2 }]
      set name "tie_[incr count]_[string range $master_name end-1 end]"
      set tie [odb::dbInst_create $block $master $name]
      $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "${name}_net"]
      $tie_net setSigType [$net getSigType]
      [$tie findITerm $port] connect $tie_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $tie_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $count
}

foreach tie [list $tie_high $tie_low] {
  puts "[lindex $tie 0]: [cluster_tie_loads {*}$tie 8] cells, each for at most 8 pins"
}

# Put buffers at the ports again, since the floorplan removed synthesis buffers with those at the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Drive each steering SRAM output from a buffer at its pin, since the macro's outputs allow only 64 fF.
# The buffers are made in the database, because insert_buffer crashes here (signal 11 in makeNewInstName).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $macro_output_buffer]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $steering_master} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lassign [pin_location $iterm] pin_x pin_y
    set name "macro_out_[incr count]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffer_y [expr {abs($pin_y - [$macro_box yMin]) < abs($pin_y - [$macro_box yMax]) ?
                        [$macro_box yMin] - 5 * $dbu - [$buffer_master getHeight] : [$macro_box yMax] + 5 * $dbu}]
    $buffer setLocation $pin_x $buffer_y
    $buffer setPlacementStatus PLACED
    set loads [odb::dbNet_create $block "${name}_net"]
    foreach load [$net getITerms] {
      if {$load ne $iterm} {
        $load disconnect
        $load connect $loads
      }
    }
    foreach port [$net getBTerms] {
      $port disconnect
      $port connect $loads
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $loads
  }
}
puts "$count steering SRAM outputs buffered at their pins"

# Repair slew, capacitance, fanout and long wires on the placed estimate, with margin for the routed wires
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
report_design_area

report_timing_stage 5_global_place
save_stage 5_global_place
