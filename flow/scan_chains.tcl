# Scan chain stitching by placement

# Clock port that a register's clock pin comes from, through clock gates and the built tree, whose deepest
# branches pass about 20 cells
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# Remove the buffers and tie cells that drove a net which now has no loads
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match "*tie*" $master] && ![string match "*buf*" $master]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# Order registers along a snake of vertical strips, so that each link is short
proc snake_order {insts strip_width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {int($x / $strip_width)}]
    set along [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# A register whose reset pin is driven by logic, not tied off
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match "*tie*" [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Stitch chains 0 to count-2 on the core clock and the last on the host clock
proc stitch_scan_chains {count core_clock host_clock report_path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [dict create $core_clock {} $host_clock {}]
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $registers $clock]} {
      error "scan register [$inst getName] is clocked from '$clock'"
    }
    dict lappend registers $clock $inst
  }

  # Split the core registers into equal runs along the snake
  set core [snake_order [dict get $registers $core_clock] [expr {100 * $dbu}]]
  set core_chains [expr {$count - 1}]
  set per_chain [expr {int(ceil([llength $core] / double($core_chains)))}]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }
  lappend chains [snake_order [dict get $registers $host_clock] [expr {100 * $dbu}]]

  set scan_enable [[$block findBTerm scan_en] getNet]
  set report [open $report_path w]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lindex $chains $chain]

    # End each chain on a register with a reset, so that scan_out is known after reset, and never on a
    # synchronizer's first stage
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $members $index]
      if {![string match "*meta*" [$inst getName]] && [has_reset $inst]} {
        break
      }
    }
    if {$index < 0} {
      error "scan chain $chain has no register with a reset to end on"
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    # Link scan_in, each register's output and scan_out
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      set scan_in [$inst findITerm SCD]
      $scan_in disconnect
      $scan_in connect $previous
      set enable [$inst findITerm SCE]
      $enable disconnect
      $enable connect $scan_enable
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_$chain\_[$inst getId]"]
        $output connect $previous
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous

    remove_dangling $old
    puts $report "chain $chain [llength $members] [lindex {clk_core clk_host} [expr {$chain == $count - 1}]]"
    puts "scan chain $chain: [llength $members] registers"
  }
  close $report
}
