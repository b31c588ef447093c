# SLVT share of the whole design

set limit $::env(VT_LIMIT_PCT)

# Count the standard cells of a block by threshold. Taps, fillers and decaps have no logic, so they are
# left out, and a cell of unknown threshold stops the check because it would make the share wrong.
proc count_cells {block label} {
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
  if {[llength $unknown]} {
    puts "vt share: $label has [llength $unknown] cells of unknown threshold, such as [lindex [lsort -unique $unknown] 0]"
    puts "vt share: FAIL"
    exit 1
  }
  if {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] == 0} {
    puts "vt share: $label has no standard cells"
    puts "vt share: FAIL"
    exit 1
  }
  puts "vt share: $label has $physical taps, fillers and decaps, left out"
  return $counts
}

proc report_share {label counts} {
  set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "vt share: %-6s %7d logic cells, RVT %6d, LVT %6d, SLVT %6d (%5.2f%%)" $label $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
  return $share
}

foreach name {VT_LANE_DEF VT_TOP_DEF} {
  if {![file exists $::env($name)]} {
    puts "vt share: $::env($name) is missing"
    puts "vt share: FAIL"
    exit 1
  }
}

# read the lane in a database of its own
puts "vt share: reading the lane from $::env(VT_LANE_DEF)"
set lane_db [odb::dbDatabase_create]
foreach lef $::env(VT_LANE_LEF_FILES) {
  odb::read_lef $lane_db $lef
}
odb::read_def [$lane_db getTech] $::env(VT_LANE_DEF)
set lane_block [[$lane_db getChip] getBlock]
set lane_counts [count_cells $lane_block lane]

# read the top, whose lanes are blocks
puts "vt share: reading the top from $::env(VT_TOP_DEF)"
foreach lef $::env(VT_TOP_LEF_FILES) {
  read_lef $lef
}
read_def $::env(VT_TOP_DEF)
set top_block [ord::get_db_block]
set top_counts [count_cells $top_block top]
set lanes 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq [$lane_block getName]} {
    incr lanes
  }
}
if {$lanes == 0} {
  puts "vt share: the top holds no instance of [$lane_block getName]"
  puts "vt share: FAIL"
  exit 1
}

# Add the lane once for each of its instances, as the flat design holds them.
set whole [dict create]
foreach vt {R L SL} {
  dict set whole $vt [expr {[dict get $top_counts $vt] + $lanes * [dict get $lane_counts $vt]}]
}
report_share lane $lane_counts
report_share top $top_counts
puts "vt share: the design holds the top and $lanes lanes"
set share [report_share design $whole]
puts [format "FIGURE slvt_share_pct %.2f" $share]
if {$share > $limit} {
  puts [format "vt share: FAIL, SLVT is %.2f%% of the whole design's cells, over the limit of %s%%" $share $limit]
  exit 1
}
puts [format "vt share: pass, SLVT is %.2f%% of the whole design's cells, within the limit of %s%%" $share $limit]
