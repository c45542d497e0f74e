# outline, utilization and slvt share of a layout; exits 1 on a miss or on a layout that it cannot read
set results $::env(RESULTS)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
set failed 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}

set def $results/$stage.def
if {![file readable $def] || [file size $def] == 0} {
  puts "FAIL input: $def is missing or empty"
  exit 1
}
source flow/views.tcl
read_def $def

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# outline, long edges west and east
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect [expr {$die_width > 0 ? $die_height / $die_width : 0.0}]
set aspect_target [expr {[info exists ::env(ASPECT_RATIO)] ? $::env(ASPECT_RATIO) : 1.6}]
verdict [expr {abs($aspect - $aspect_target) <= 0.01 * $aspect_target}] \
  [format "outline %.2f x %.2f um, height over width %.3f, target %.2f within 1%%" $die_width $die_height $aspect $aspect_target]

# cell classes: fill and decap cells are spacers, taps are well taps
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros 0
set taps 0
set fillers 0
set vt_count [dict create R 0 L 0 SL 0]
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {$type eq "CORE_SPACER"} {
    incr fillers
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
    } else {
      dict incr other [$master getName]
    }
  }
}
set cells [expr {[dict get $vt_count R] + [dict get $vt_count L] + [dict get $vt_count SL] + [dict size $other]}]
if {$cells == 0 || $macros == 0 || $core_area <= 0} {
  puts "FAIL input: $def holds $cells standard cells and $macros macros in a core of $core_area um2"
  exit 1
}

# utilization as the flow counts it: cells, taps and macros over the core, fill left out
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $core_area}]
set utilization_target [expr {[info exists ::env(UTILIZATION_PCT)] ? $::env(UTILIZATION_PCT) : 53.0}]
set utilization_tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 2.0}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "utilization %.1f%% (%.0f um2 of cells, %.0f of taps, %.0f of %d macros over a core of %.0f um2, %.1f%% without taps), target %.0f%% within %.1f points" \
    $utilization $cell_area $tap_area $macro_area $macros $core_area [expr {100.0 * ($used - $tap_area) / $core_area}] \
    $utilization_target $utilization_tolerance]

# slvt share of the logic cells; taps, fill and decap are left out
set slvt [expr {100.0 * [dict get $vt_count SL] / $cells}]
set slvt_limit [expr {[info exists ::env(SLVT_PCT)] ? $::env(SLVT_PCT) : 35.0}]
verdict [expr {$slvt <= $slvt_limit && [dict size $other] == 0}] \
  [format "slvt %.1f%% of %d standard cells (R %d, L %d, SL %d%s), %.1f%% with the %d taps counted, %d fill cells left out, limit %.0f%%" \
    $slvt $cells [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL] \
    [expr {[dict size $other] ? ", no threshold suffix: [dict keys $other]" : ""}] \
    [expr {100.0 * [dict get $vt_count SL] / ($cells + $taps)}] $taps $fillers $slvt_limit]

exit [expr {$failed > 0}]
