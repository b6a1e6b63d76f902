# Electrical misses that the ECO stage weighs between its rounds, on the timer's loaded corners (slow and fast)
#
# Sign-off holds data pins to the Liberty's maximum transition (2.507 ns at the slow corner) and register clock pins
# to 150 ps at the typical corner, which the flow does not load. The flow's own SDC limit (0.75 ns) is tighter than
# sign-off's, and 38 pins of run rel-base-5's routed database broke it while sign-off found 2 over its own limit, so
# the stage counts pins against bounds of its own at the slow corner:
# - data pins over 2.3 ns, a margin of about 0.2 ns under the Liberty's limit: sign-off failed u_correlator.
#   lane_corr_q[32]/D at 2.638 ns, and trial eco-xh failed u_correlator.buffer_i[1][6]/D at 2.598 ns;
# - register clock pins over 0.225 ns: sign-off read 180.5 ps at the typical corner on the clock pin of
#   lane_corr_q[32], which the flow reads as 0.242 ns at the slow corner, and passed the clk_host pins of the
#   record FIFO's rd_data registers, which the flow reads as 0.222 ns.
set electrical_data_slew 2.3
set electrical_clock_slew 0.225
# - pins whose own limit lies under the flow's SDC limit, the SRAMs' inputs (0.5952 ns at the slow corner), over
#   that limit: run base-steer's rounds did not count u_bank[1].u_ram[1]'s clock pins (0.613 ns on the stage's
#   extraction), and sign-off failed them at 0.6135 ns; run final-steer's routed database had the steering SRAM's
#   A_ADDR[5] at 1.236 ns.

# Count the pins over those bounds, data and SRAM pins together. The timer's violator report against the flow's 0.75 ns limit lists every
# candidate data pin; a line of it that does not parse stops the count, so that a missed report never reads as none.
proc electrical_misses {} {
  global electrical_data_slew electrical_clock_slew
  utl::redirectStringBegin
  report_check_types -max_slew -violators -digits 3
  set report [utl::redirectStringEnd]
  set data 0
  foreach line [split $report "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^(max slew|Pin\s+Limit|-+)\s*} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit slew slack]} {
      error "electrical_misses: unparsed line of the slew report: $line"
    }
    if {$slew > $electrical_data_slew || ($limit < $::flow_max_slew && $slew > $limit)} {
      incr data
    }
  }
  set clock 0
  foreach inst [[ord::get_db_block] getInsts] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL" || [[$inst getMaster] getType] ne "CORE" ||
        [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set slew [get_property [get_pins "[string map {\\ {}} [$inst getName]]/CLK"] slew_max]
    if {$slew eq ""} {
      error "electrical_misses: no slew at [$inst getName]/CLK"
    }
    if {$slew > $electrical_clock_slew} {
      incr clock
    }
  }
  return [list $data $clock]
}
