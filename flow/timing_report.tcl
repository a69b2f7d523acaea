# Timing at both corners on the built tree, after the stage's parasitics

set report [open $build/${stage}_report.txt w]

# slack
foreach view $corners {
  set scene [sta::find_scene $view]
  foreach {side name} {max setup min hold} {
    puts $report [format "%s %-5s wns %7.1f tns %9.1f" $view $name \
      [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
  }
}
foreach view $corners {
  foreach {side name} {max setup min hold} {
    puts $report "\nworst $name paths at $view (slack ps, start, end)"
    foreach path_end [find_timing_paths -path_delay $side -scenes $view -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      puts $report [format "%8.1f %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

# clock arrival
# Flops and memory clock pins, from the clock port.
foreach view $corners {
  sta::redirect_string_begin
  report_clock_latency -scenes $view
  report_clock_skew -scenes $view -setup
  report_clock_skew -scenes $view -hold
  puts $report "\nclock at $view\n[string trim [sta::redirect_string_end]]"
}

# area and flavours
sta::redirect_string_begin
report_design_area
puts $report "\n[string trim [sta::redirect_string_end]]"
set counts [dict create cells 0 L 0 R 0 SL 0 buffers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE}} {
    continue
  }
  set name [$master getName]
  dict incr counts cells
  if {[regexp {^(BUF|HB|DLY)} $name]} {
    dict incr counts buffers
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
puts $report "standard cells [dict get $counts cells], buffers [dict get $counts buffers]"
foreach flavour {L R SL} {
  puts $report [format "flavour %s: %d (%.1f%%)" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / max([dict get $counts cells], 1)}]]
}
close $report
