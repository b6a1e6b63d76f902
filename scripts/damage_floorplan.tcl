# Damaged copy of a placed database

set damage $::env(DAMAGE)
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Find an instance by master name
proc first_of {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern"
}

# A point inside the keep-out
set x [expr {[$die xMax] - [$die dx] / 8}]
set y [expr {[$die dy] / 6}]

switch $damage {
  macro_in_keepout {
    set inst [first_of RM_IHPSG13_2P_*]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - [[$inst getMaster] getWidth]}] 0
    $inst setPlacementStatus FIRM
  }
  macro_overlap {
    set inst [first_of RM_IHPSG13_1P_*]
    set bank [first_of RM_IHPSG13_2P_*]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}[$bank getLocation]
    $inst setPlacementStatus FIRM
  }
  macro_flipped {
    set inst [first_of RM_IHPSG13_2P_*]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
    $inst setPlacementStatus FIRM
  }
  cell_in_keepout {
    set inst [first_of sg13g2_nand2_1]
    $inst setLocation $x $y
  }
  strap_in_keepout {
    set swire [lindex [[$block findNet VDD] getSWires] 0]
    odb::dbSBox_create $swire [$tech findLayer Metal5] [expr {$x - 50000}] $y [expr {$x + 50000}] [expr {$y + 2200}] STRIPE
  }
  wire_in_keepout {
    set net [odb::dbNet_create $block damage_wire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer Metal3] ROUTED
    $encoder addPoint [expr {$x - 50000}] $y
    $encoder addPoint [expr {$x + 50000}] $y
    $encoder end
  }
  wire_on_top_metal {
    set net [odb::dbNet_create $block damage_wire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [$tech findLayer TopMetal1] ROUTED
    $encoder addPoint 100000 [expr {[$die yMax] / 2}]
    $encoder addPoint 100000 [expr {[$die yMax] / 2 + 50000}]
    $encoder end
  }
  pin_wrong_edge {
    set bpin [lindex [[$block findBTerm "cir_data\[0\]"] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    set middle [expr {[$die xMax] / 2}]
    odb::dbBox_create $bpin $layer $middle [expr {[$die yMax] - 500}] [expr {$middle + 200}] [$die yMax]
  }
  pin_on_top_metal {
    set bpin [lindex [[$block findBTerm rec_valid] getBPins] 0]
    set box [$bpin getBBox]
    odb::dbBox_create $bpin [$tech findLayer TopMetal1] [$box xMin] [expr {[$box yMax] - 2000}] \
      [expr {[$box xMin] + 2000}] [$box yMax]
  }
  chain_broken {
    set count 0
    foreach inst [$block getInsts] {
      set scan_in [$inst findITerm SCD]
      if {$scan_in ne "NULL" && [incr count] == 50} {
        $scan_in disconnect
        break
      }
    }
  }
  default {
    error "unknown damage $damage"
  }
}

write_db $::env(DAMAGED_DATABASE)
puts "damaged copy ($damage): $::env(DAMAGED_DATABASE)"
