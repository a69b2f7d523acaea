# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run as: LEVEL=dru_engine openroad -exit flow/check_floorplan.tcl
# SETTINGS names another settings file, DATABASE another database.

set level $::env(LEVEL)
set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/place.odb"}]
source $settings
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# targets of the specification and the plan
set targets {
  dru_engine {
    utilization 0.54
    row_min_width 14.0
    signal_layer M5
    supply_layer M5
    pin_edges {* east}
    macro_orientations {fakeram_256x128 MY fakeregfile_64x64 MY}
    asynchronous_reset {}
  }
  dru_top {
    row_min_width 14.0
    signal_layer M7
    supply_layer M9
    pin_edges {fill_* north cmd_* west src_* west res_* east clk south rst_n south scan_* south}
    bank_orientations {west MY east R0}
    engine_orientations {u_engine0 R0 u_engine1 MY u_engine2 R0 u_engine3 MY}
    asynchronous_reset rst_n
    aspect 1.3333
    channel 12.0
  }
}
proc target {key} {
  return [dict get $::targets $::level $key]
}

set passed 0
set failed 0
proc expect {condition item detail} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passed
    puts "pass  $item"
  } else {
    incr ::failed
    puts "FAIL  $item: [uplevel 1 [list subst $detail]]"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# routing layers
expect {[layer_number $max_routing_layer] <= [layer_number [target signal_layer]]} \
  "signals routed at most on [target signal_layer]" {the settings route to $max_routing_layer}
expect {[layer_number $pdn_pin_layer] <= [layer_number [target supply_layer]]} \
  "supply pins at most on [target supply_layer]" {the settings put them on $pdn_pin_layer}
set highest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] eq "ROUTING"} {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
expect {$highest <= [layer_number [target supply_layer]]} \
  "power grid at most on [target supply_layer]" {it reaches routing level $highest}

# utilization at the floorplan
if {[dict exists $targets $level utilization]} {
  set synthesized [open build/$level/synth_cells.txt]
  regexp {cell_area_um2 ([0-9.]+)} [read $synthesized] -> cell_area
  close $synthesized
  set macro_area 0.0
  foreach macro $macros {
    set box [$macro getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set measured [expr {($cell_area + $macro_area) / $core_area}]
  expect {abs($measured - [target utilization]) <= 0.01} \
    "starting utilization [target utilization]" {it is [format %.4f $measured]}
  expect {abs($utilization - [target utilization]) < 1e-6} \
    "settings size the core for [target utilization]" {they use $utilization}
}

# macro keep-outs
# A row segment beside a macro is either absent or wide enough for its own taps.
set narrow {}
foreach row [$block getRows] {
  set width [microns [[$row getBBox] dx]]
  if {$width < [target row_min_width] - 1e-6} {
    lappend narrow "[$row getName] ([format %.2f $width] um)"
  }
}
expect {[llength $narrow] == 0} "rows at least [target row_min_width] um wide" \
  {[llength $narrow] narrower, first [lindex $narrow 0]}
set crowded {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend crowded [$inst getName]
    }
  }
}
expect {[llength $crowded] == 0} "no cell within $macro_halo um of a macro" \
  {[llength $crowded] cells, first [lindex $crowded 0]}

# macro orientation
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach macro $macros {
  set master [[$macro getMaster] getName]
  if {[dict exists $targets $level engine_orientations] && [dict exists [target engine_orientations] [$macro getName]]} {
    set planned [dict get [target engine_orientations] [$macro getName]]
  } elseif {[dict exists $targets $level bank_orientations]} {
    set side [expr {[[$macro getBBox] xMin] < $die_middle ? "west" : "east"}]
    set planned [dict get [target bank_orientations] $side]
  } else {
    set planned [dict get [target macro_orientations] $master]
  }
  expect {[$macro getOrient] eq $planned} "[$macro getName] in $planned" {it is [$macro getOrient]}
}

# pin edges
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] == [$die xMax]} { set edge east }
    if {[$box xMin] == [$die xMin]} { set edge west }
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {[$box yMin] == [$die yMin]} { set edge south }
  }
  set planned ""
  foreach {pattern side} [target pin_edges] {
    if {[string match $pattern [$bterm getName]]} {
      set planned $side
      break
    }
  }
  if {$edge ne $planned} {
    lappend misplaced "[$bterm getName] on '$edge' for '$planned'"
  }
}
expect {[llength $misplaced] == 0} "pins on their planned edges" \
  {[llength $misplaced] off, first [lindex $misplaced 0]}

# scan flops
# The only plain flops allowed are the reset synchronizer's, cleared from the
# reset port through buffers at most.
proc buffered_from_port {net port} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[lsearch [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1 || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[[lindex $drivers 0] getInst] findITerm A] getNet]
  }
  return 0
}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF} $master]} {
    continue
  }
  set clear [$inst findITerm RESETN]
  if {$clear ne "NULL" && [target asynchronous_reset] ne ""
      && [buffered_from_port [$clear getNet] [target asynchronous_reset]]} {
    continue
  }
  lappend plain "[$inst getName] ($master)"
}
expect {[llength $plain] == 0} "every flop a scan flop" {[llength $plain] plain flops, first [lindex $plain 0]}

# top outline
if {[dict exists $targets $level aspect]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  expect {abs($aspect - [target aspect]) <= 0.01} "die 4:3 landscape" {it is [format %.4f $aspect]}
  foreach {upper lower} {u_engine0 u_engine2 u_engine1 u_engine3} {
    set upper_box [[$block findInst $upper] getBBox]
    set lower_box [[$block findInst $lower] getBBox]
    set channel [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
    expect {$channel >= 0 && $channel <= [target channel]} \
      "channel between $upper and $lower at most [target channel] um" {it is [format %.2f $channel] um}
  }
}

puts "$level $database"
puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
