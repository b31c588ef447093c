# SLVT share of a placed block

set limit $::env(VT_LIMIT_PCT)
set layout $::env(VT_DEF)

# read the layout
foreach lef $::env(VT_LEF_FILES) {
  read_lef $lef
}
if {![file exists $layout]} {
  puts "vt share: $layout is missing"
  puts "vt share: FAIL"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "vt share: no block in $layout"
  puts "vt share: FAIL"
  exit 1
}

# Count the standard cells by threshold. Taps, fillers and decaps have no logic, so they are left out.
set counts [dict create R 0 L 0 SL 0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}

# A cell without a known threshold would make the share wrong, so it stops the check.
if {[llength $unknown]} {
  puts "vt share: [llength $unknown] cells of unknown threshold, such as [lindex [lsort -unique $unknown] 0]"
  puts "vt share: FAIL"
  exit 1
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  puts "vt share: no standard cells in $layout"
  puts "vt share: FAIL"
  exit 1
}

# report the mix
dict for {vt count} $counts {
  puts [format "vt share: %-5s %6d cells  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
}
puts "vt share: $total logic cells, $physical taps, fillers and decaps left out"
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
  puts [format "vt share: FAIL, SLVT is %.2f%% of the cells, over the limit of %s%%" $share $limit]
  exit 1
}
puts [format "vt share: pass, SLVT is %.2f%% of the cells, within the limit of %s%%" $share $limit]
