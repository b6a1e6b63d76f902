# Clock tree check

source flow/common.tcl
source flow/backend_settings.tcl
source flow/backend_common.tcl
set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  puts "FAIL database: $database does not exist"
  exit 1
}
read_corners
read_db $database
read_constraints
set_propagated_clock [all_clocks]

# Use the routed parasitics of each corner where they are given (CORNER=FILE), the placement estimate otherwise
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  foreach item $::env(CHECK_SPEF) {
    lassign [split $item =] corner path
    if {![file exists $path]} {
      puts "FAIL parasitics: $path does not exist"
      exit 1
    }
    read_spef -corner $corner $path
    puts "parasitics of corner $corner from $path"
  }
} else {
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}
set block [ord::get_db_block]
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

# Insertion delay and skew of each clock's registers at both corners
puts "measuring clock arrival at every register"
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
puts [format "%-10s %-6s %9s %9s %9s %9s %9s" clock corner registers min_ns mean_ns max_ns skew_ns]
set clocks_seen {}
dict for {clock pins} $latencies {
  lappend clocks_seen $clock
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [dict get $corners $corner]
      }
    }
    if {[llength $times] == 0} {
      result insertion_$clock 0 "no register of $clock has an arrival at the $corner corner"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-10s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] [expr {$low * 1e9}] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
  }
}
foreach clock {clk_core clk_host} {
  result tree_$clock [expr {$clock in $clocks_seen}] "registers found on $clock"
}

# Insertion and skew of clk_core's registers by floorplan region and by unit, at the slow corner
if {![file exists $out/regions.tcl]} {
  result regions 0 "$out/regions.tcl does not exist"
} else {
  source $out/regions.tcl
  set dbu [$block getDbUnitsPerMicron]
  set by_region [dict create]
  set by_unit [dict create]
  set core_times {}
  set skewed_times {}
  set named_times {}
  if {[dict exists $latencies clk_core]} {
    dict for {pin corners} [dict get $latencies clk_core] {
      if {![dict exists $corners slow]} {
        continue
      }
      set time [dict get $corners slow]
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]

      # Registers that the ECO stage delays on purpose stand apart from the tree's skew
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      if {[string match eco_skew_* $driver]} {
        lappend skewed_times [list $time [regsub -all {\\} [$inst getName] {}] $driver]
      } else {
        lappend core_times $time
      }
      lassign [$inst getLocation] x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      if {$x >= $strip_x0} {
        set region east
      } elseif {$y >= $c1_y0 && $y < $c1_y1} {
        set region channel_c1
      } elseif {$y >= $band_y0 && $y < $band_y1} {
        set region band_m
      } elseif {$y >= $c2_y0 && $y < $c2_y1} {
        set region channel_c2
      } elseif {$x >= $gap_x0 && $x < $gap_x1} {
        set region column_gap
      } else {
        set region west_other
      }
      dict lappend by_region $region $time
      set unit [lindex [split [regsub -all {\\} [$inst getName] {}] .] 0]
      dict lappend by_unit [expr {[string match u_* $unit] ? $unit : "top"}] $time
      lappend named_times [list $time [regsub -all {\\} [$inst getName] {}]]
    }
  }
  foreach {title table} [list region $by_region unit $by_unit] {
    puts [format "%-16s %9s %9s %9s %9s %9s" $title registers min_ns mean_ns max_ns skew_ns]
    foreach key [lsort [dict keys $table]] {
      set times [dict get $table $key]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts [format "%-16s %9d %9.3f %9.3f %9.3f %9.3f" $key [llength $times] [expr {$low * 1e9}] \
              [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
    }
  }
  set named_times [lsort -real -index 0 $named_times]
  foreach {title entries} [list earliest [lrange $named_times 0 4] latest [lrange $named_times end-4 end]] {
    foreach entry $entries {
      puts [format "%-8s %9.3f ns  %s" $title [expr {[lindex $entry 0] * 1e9}] [lindex $entry 1]]
    }
  }

  # The self-test gives a wider target, so that only its damage can fail this item
  if {[info exists ::env(CHECK_SKEW_MAX)]} {
    set register_skew_max $::env(CHECK_SKEW_MAX)
  }
  foreach entry [lsort -real -index 0 $skewed_times] {
    lassign $entry time name driver
    puts [format "useful skew %9.3f ns  %s behind %s" [expr {$time * 1e9}] $name $driver]
  }
  if {[llength $core_times] == 0} {
    result register_skew 0 "no clk_core register has an arrival at the slow corner"
  } else {
    set skew [expr {([tcl::mathfunc::max {*}$core_times] - [tcl::mathfunc::min {*}$core_times]) * 1e9}]
    result register_skew [expr {$skew <= $register_skew_max}] \
      [format "clk_core skew over %d registers %.3f ns at the slow corner, target %.2f ns (%d registers with useful skew apart)" \
         [llength $core_times] $skew $register_skew_max [llength $skewed_times]]
  }
}

# Registers whose clock pin no clock reaches
set unclocked {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[pin_arrival [timer_pin $clock_pin] slow] eq ""} {
    lappend unclocked [$inst getName]
  }
}
result clocked [expr {[llength $unclocked] == 0}] "[llength $unclocked] registers without a clock arrival [lrange $unclocked 0 3]"

# Fanout of every clock net, the Liberty limit of 8 on the tree's leaves
set wide {}
set largest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {![string match "*antenna*" [[[$iterm getInst] getMaster] getName]]} {
      # Antenna diodes load the net but are not fanout
      incr loads
    }
  }
  if {!$driven} {
    continue
  }
  set largest [expr {max($largest, $loads)}]
  if {$loads > $cts_cluster_size} {
    lappend wide "[$net getName] ($loads)"
  }
}
result clock_fanout [expr {[llength $wide] == 0}] \
  "[llength $wide] clock nets over $cts_cluster_size loads, largest $largest [lrange $wide 0 3]"

# SRAM clock pins arrive a little before the registers at their DOUT, at the slow corner
puts [format "%-44s %9s %9s %8s" pin pin_ns capture_ns lead_ns]
set late {}
set pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set registers [capture_clock_pins $inst]
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    set pin_time [pin_arrival [timer_pin $iterm] slow]
    if {$pin_time eq "" || [llength $registers] == 0} {
      lappend late "[pin_name $iterm] has no arrival or no capture registers"
      continue
    }
    set capture [mean_arrival $registers slow]
    set lead [expr {($capture - $pin_time) * 1e9}]
    puts [format "%-44s %9.3f %9.3f %8.3f" [pin_name $iterm] [expr {$pin_time * 1e9}] [expr {$capture * 1e9}] $lead]
    if {$lead < 0 || $lead > $sram_clock_lead_max + 1e-6} {
      lappend late [format "%s %.3f ns" [pin_name $iterm] $lead]
    }
  }
}
result sram_clock_pins [expr {$pins == 17}] "$pins SRAM clock pins connected, 17 expected"
result sram_clock_lead [expr {[llength $late] == 0}] \
  "[llength $late] SRAM clock pins outside 0 to $sram_clock_lead_max ns ahead of their capture registers [lrange $late 0 3]"

puts "clock check: $failures failed"
exit [expr {$failures > 0}]
