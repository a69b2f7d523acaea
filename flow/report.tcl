# Placed timing, area and cell counts, after estimate_parasitics

set report [open $build/place_report.txt w]

# timing at SS with OCV and uncertainty
sta::redirect_string_begin
report_wns -digits 1
report_tns -digits 1
set text [sta::redirect_string_end]
puts $report [string trim $text]
puts $report "\nworst paths (slack ps, logic depth, start, end)"
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![sta::Pin_is_top_level_port $pin]} {
      lappend cells [get_full_name [$pin instance]]
    }
  }

  # Logic depth counts the cells between the start and end registers.
  set start [get_property $path_end startpoint]
  set finish [get_property $path_end endpoint]
  set inner [lsort -unique $cells]
  foreach pin [list $start $finish] {
    if {![sta::Pin_is_top_level_port $pin]} {
      set inner [lsearch -all -inline -exact -not $inner [get_full_name [$pin instance]]]
    }
  }
  puts $report [format "%8.1f %3d %s -> %s" [get_property $path_end slack] [llength $inner] \
    [get_full_name $start] [get_full_name $finish]]
}

# area and cells
sta::redirect_string_begin
report_design_area
puts $report "\n[string trim [sta::redirect_string_end]]"
set counts [dict create cells 0 flops 0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set name [$master getName]
  dict incr counts cells
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    dict incr counts $flavour
  }
}
puts $report "standard cells [dict get $counts cells], flops [dict get $counts flops]"
foreach flavour {L R SL} {
  puts $report [format "flavour %s: %d (%.1f%%)" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / max([dict get $counts cells], 1)}]]
}
close $report

# picture
# The supply nets are left out, since at this size their straps hide the floorplan.
save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/place.png
