# Checks that stop a stage: unconstrained endpoints and macros

# constraints
# Every endpoint has a constraint.
sta::redirect_string_begin
check_setup -unconstrained_endpoints
set text [sta::redirect_string_end]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
  error "$count unconstrained endpoints"
}

# Every macro is fixed inside the core and clear of the others.
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}
