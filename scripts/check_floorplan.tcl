# Floorplan and scan check

source flow/settings.tcl
source flow/scan_chains.tcl
set database $::env(CHECK_DATABASE)
set revision [expr {[info exists ::env(FLOW_RUN)] ? $::env(FLOW_RUN) : "pex_base"}]
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_db $database
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Print and count a result
proc result {check ok message} {
  global failures
  if {$ok} {
    puts "PASS $check: $message"
  } else {
    puts "FAIL $check: $message"
    incr failures
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Routed segments of a signal net as {layer x0 y0 x1 y1}, a via as a point on its top layer; none before routing
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last eq ""} {
        lappend shapes [list $layer $x $y $x $y]
      } else {
        lassign $last x0 y0
        lappend shapes [list $layer [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x0, $x)}] [expr {max($y0, $y)}]]
      }
      set last [list $x $y]
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [$via getTopLayer]
      if {$last ne ""} {
        lassign $last x y
        lappend shapes [list $layer $x $y $x $y]
      }
    }
  }
  return $shapes
}

# Die, core and keep-out, from the die alone
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]
set keepout [list [expr {round([$die xMax] * (1.0 - $keepout_width_share))}] 0 [$die xMax] \
  [expr {round([$die yMax] * $keepout_height_share)}]]
puts [format "checking %s: die %.2f x %.2f um, keep-out x from %.2f, y to %.2f" $database $die_width $die_height \
  [um [lindex $keepout 0]] [um [lindex $keepout 3]]]
result outline [expr {abs($die_width / $die_height - $aspect_ratio) < 0.001}] \
  [format "aspect %.4f against %.4f" [expr {$die_width / $die_height}] $aspect_ratio]

# Macros by row and column
set banks {}
set steering {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    lappend banks $inst
  } elseif {$master eq $steering_master} {
    lappend steering $inst
  }
}
result macro_count [expr {[llength $banks] == 8 && [llength $steering] == 1}] \
  "[llength $banks] bank and [llength $steering] steering macros"
if {[llength $banks] != 8 || [llength $steering] != 1} {
  puts "floorplan check: $failures failed"
  exit 1
}
set row_bottoms [lsort -integer -unique [lmap inst $banks { [$inst getBBox] yMin }]]
set column_lefts [lsort -integer -unique [lmap inst $banks { [$inst getBBox] xMin }]]
result macro_grid [expr {[llength $row_bottoms] == 4 && [llength $column_lefts] == 2}] \
  "[llength $row_bottoms] rows and [llength $column_lefts] columns of bank macros"
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set bank_width [[[lindex $banks 0] getMaster] getWidth]
lassign $row_bottoms row1 row2 row3 row4
lassign $column_lefts west east
set c1 [list [expr {$row1 + $bank_height}] $row2]
set band [list [expr {$row2 + $bank_height}] $row3]
set c2 [list [expr {$row3 + $bank_height}] $row4]
set gap [list [expr {$west + $bank_width}] $east]
set strip [list [expr {$east + $bank_width}] [lindex $keepout 0]]

# Channel, band, gap and strip minimums
foreach {name span minimum} [list "channel C1" $c1 $min_channel "band M" $band $min_band "channel C2" $c2 $min_channel \
                               "column gap" $gap $min_column_gap strip $strip $min_strip] {
  set size [um [expr {[lindex $span 1] - [lindex $span 0]}]]
  result spacing [expr {$size >= $minimum - 0.005}] [format "%s %.1f um, minimum %.1f" $name $size $minimum]
}

# Macro legality: inside the core, on the grid, placed firm, no overlap
set macros [concat $banks $steering]
set legal 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  [$inst getName] lies outside the core"
    set legal 0
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    puts "  [$inst getName] is off the manufacturing grid"
    set legal 0
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "  [$inst getName] is [$inst getPlacementStatus], not fixed"
    set legal 0
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $box {*}[lmap edge {xMin yMin xMax yMax} { [$other getBBox] $edge }]]} {
      puts "  [$inst getName] overlaps [$other getName]"
      set legal 0
    }
  }
}
result macro_legal $legal "nine macros inside the core, on grid, fixed, apart"

# Orientation: every bank faces its channel, and each antenna's pair faces the same channel
set facing 1
foreach inst $banks {
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  regexp {u_bank\[(\d+)\]\.u_ram\[(\d+)\]} $name -> antenna half
  set below_channel [expr {[$box yMin] == $row1 || [$box yMin] == $row3}]
  set expected [expr {$below_channel ? "MX" : "R0"}]
  set channel [expr {[$box yMin] <= $row2 ? "C1" : "C2"}]
  set column [expr {[$box xMin] == $west ? "west" : "east"}]
  set want_channel [expr {$antenna < 2 ? "C1" : "C2"}]
  set want_column [expr {$antenna % 2 ? "east" : "west"}]
  if {[$inst getOrient] ne $expected || $channel ne $want_channel || $column ne $want_column} {
    puts "  $name is [$inst getOrient] at $column $channel, expected $expected at $want_column $want_channel"
    set facing 0
  }
}
set box [[lindex $steering 0] getBBox]
if {[[lindex $steering 0] getOrient] ne "R0" || [$box yMin] < [lindex $band 0] || [$box yMax] > [lindex $band 1]} {
  puts "  steering macro is [[lindex $steering 0] getOrient] outside band M or not facing down"
  set facing 0
}
result macro_orientation $facing "bank pins face their channels, steering pins face down in band M"

# Keep-out: no cell or macro, no supply or signal wire, blockages present
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend inside [$inst getName]
  }
}
result keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances in the keep-out [lrange $inside 0 4]"
set wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlaps $shape {*}$keepout]} {
        lappend wires "[$net getName] strap"
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1
    if {$x1 > [lindex $keepout 0] && $x0 < [lindex $keepout 2] && $y1 > [lindex $keepout 1] && $y0 < [lindex $keepout 3]} {
      lappend wires "[$net getName] wire"
      break
    }
  }
}
result keepout_wires [expr {[llength $wires] == 0}] "[llength $wires] wires or straps in the keep-out [lrange $wires 0 4]"
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= 0 && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer $blockage_layers {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [lindex $keepout 0] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    set placement_blocked 1
  }
}
result keepout_blockages [expr {[llength $missing] == 0 && $placement_blocked}] \
  "routing blockage missing on {$missing}, placement blockage [expr {$placement_blocked ? "present" : "missing"}]"

# Pins by edge and span
proc pin_place {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    return [list west $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $y]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south $x]
  } else {
    return [list north $x]
  }
}
set east_region [list [expr {$east + $bank_width}] [$core xMax]]
set misplaced {}
set layers_used {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers_used [[$box getTechLayer] getName] 1
    }
  }
  lassign [pin_place $bterm] edge position
  if {[regexp {^cir_data\[(\d+)\]$} $name -> index]} {
    set want [list west [expr {$index < 48 ? $c1 : $c2}]]
  } elseif {[string match cir_* $name]} {
    set want [list west $band]
  } elseif {[string match rec_* $name]} {
    set want [list north $east_region]
  } elseif {$name in {clk_core rst_core_n scan_en test_mode clk_host rst_host_n} || [string match scan_* $name]} {
    set want [list south [list [lindex $gap 0] [lindex $strip 1]]]
  } else {
    lappend misplaced "$name has no edge"
    continue
  }
  lassign $want want_edge span
  if {$edge ne $want_edge || $position < [lindex $span 0] || $position > [lindex $span 1]} {
    lappend misplaced [format "%s on %s at %.1f, expected %s %.1f to %.1f" $name $edge [um $position] $want_edge \
      [um [lindex $span 0]] [um [lindex $span 1]]]
  }
}
result pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge span [lrange $misplaced 0 3]"

# Routing layers: signals and pins on Metal1 to Metal5, supplies on Metal1, Metal5 and TopMetal1
set signal_top [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set high {}
foreach layer [dict keys $layers_used] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $signal_top} {
    lappend high "pin layer $layer"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {![$shape isVia] && [$layer getName] ni [list $rail_layer $strap_h_layer $strap_v_layer]} {
          lappend high "[$net getName] strap on [$layer getName]"
        }
      }
    }
    continue
  }
  foreach shape [wire_shapes $net] {
    set layer [lindex $shape 0]
    if {[$layer getRoutingLevel] > $signal_top} {
      lappend high "[$net getName] on [$layer getName]"
      break
    }
  }
}
result layers [expr {[llength $high] == 0}] "[llength $high] shapes off their layers [lrange $high 0 3]"

# Utilization: cell area over the core less macros and the keep-out inside the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set start_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE" || [string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  # The start counts the synthesized cells (_N_, unit instances u_*, registers) and the tie cells that
  # placement splits. Repair, the tree, hold and antenna cells carry names of their own and come later.
  set name [$inst getName]
  if {[regexp {^_[0-9]+_$|^u_|_reg|\[|^tie_[0-9]+_(hi|lo)$} $name]} {
    set start_area [expr {$start_area + $area}]
  }
}
set keepout_core [expr {max(0, [um [expr {[$core xMax] - max([$core xMin], [lindex $keepout 0])}]]) *
                        max(0, [um [expr {min([$core yMax], [lindex $keepout 3]) - [$core yMin]}]])}]
set free [expr {$core_area - $macro_area - $keepout_core}]
if {![info exists start_utilization($revision)]} {
  puts "note: no utilization target for $revision, the base revision's is used"
  set revision pex_base
}
lassign $start_utilization($revision) target tolerance
set start [expr {$start_area / $free}]
set placed [expr {$cell_area / $free}]
# The start is judged before routing only, since the tree's repairs resize the synthesized cells
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set start_message [format "%.2f%% at the start (cells %.0f um2, free %.0f um2), target %.0f%% within %.0f points" \
  [expr {100 * $start}] $start_area $free [expr {100 * $target}] [expr {100 * $tolerance}]]
if {$routed} {
  puts "SKIP utilization: routed database, judged on the placed one; $start_message"
} else {
  result utilization [expr {abs($start - $target) <= $tolerance + 1e-9}] $start_message
}
result utilization_placed [expr {$placed <= $placed_utilization_max}] \
  [format "%.2f%% placed with repair buffers, at most %.0f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_max}]]

# Scan chains, once stitched: each register once, one clock a chain, no chain ending on a synchronizer's first stage
proc follow {net seen_name} {
  upvar $seen_name seen
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend next [list register $inst]
    } elseif {[regexp {buf|inv|dlygate} [[$inst getMaster] getName]] && ![info exists seen([$inst getName])]} {
      set seen([$inst getName]) 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next {*}[follow [$output getNet] seen]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend next [list port [$bterm getName]]
  }
  return $next
}
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend registers $inst
  }
}
set stitched [expr {[llength [lsearch -all -inline -not [lmap inst $registers { [$inst findITerm SCD] getNet }] NULL]] > 0}]
if {!$stitched} {
  puts "SKIP scan_chains: not stitched yet ([llength $registers] scan registers)"
} else {
  set problems {}
  array set on_chain {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set clock [expr {$chain == $scan_chains - 1 ? "clk_host" : "clk_core"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
      array unset seen
      set registers_next {}
      set ports_next {}
      foreach hop [follow $net seen] {
        lassign $hop kind object
        if {$kind eq "register"} {
          lappend registers_next $object
        } elseif {$object eq "scan_out\[$chain\]"} {
          lappend ports_next $object
        }
      }
      if {[llength $ports_next] == 1 && [llength $registers_next] == 0} {
        break
      }
      if {[llength $registers_next] != 1} {
        lappend problems "chain $chain forks or breaks after $length registers"
        break
      }
      set inst [lindex $registers_next 0]
      if {[info exists on_chain([$inst getName])]} {
        lappend problems "chain $chain loops at [$inst getName]"
        break
      }
      set on_chain([$inst getName]) $chain
      if {[clock_source [$inst findITerm CLK]] ne $clock} {
        lappend problems "chain $chain holds [$inst getName] of another clock"
      }
      set last [$inst getName]
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    if {[string match "*meta*" $last]} {
      lappend problems "chain $chain ends on the synchronizer stage $last"
    }
    puts "  chain $chain: $length registers on $clock"
  }
  set off_chain [expr {[llength $registers] - [array size on_chain]}]
  if {$off_chain} {
    lappend problems "$off_chain scan registers on no chain"
  }
  result scan_chains [expr {[llength $problems] == 0}] "[llength $problems] problems [lrange $problems 0 3]"
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
