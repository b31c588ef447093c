# Shared top scan chains

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../common/buffer_tree.tcl
source [file dirname [info script]]/../lane/scan.tcl
source [file dirname [info script]]/scan_chains.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Replace every flop by its scan twin.
replace_scan_flops

# Place once without the chains, so that they can be stitched by location. The strip of rows under the
# lanes is kept for the texel ports' buffers, which the placement stage inserts, so no cell of this stage
# is placed there. Without the blockage this placement put the fetch unit's pending table and about 500
# cells of its logic into the strip under lane 1, which its wires crowded past what routing can fill
# (run r77).
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set strip_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "txd_lane"} {
    set y [[$inst getBBox] yMin]
    if {$strip_top eq "" || $y < $strip_top} {
      set strip_top $y
    }
  }
}
if {$strip_top eq ""} {
  error "scan: no lane placed"
}
set strip [create_blockage -region [list 0 0 [expr {[[$block getDieArea] xMax] / double($um)}] \
  [expr {$strip_top / double($um)}]]]
global_placement -density 0.6 -skip_io
odb::dbBlockage_destroy $strip


# Sort the scan flops by clock domain.
set domains [dict create core_clk {} pclk {} ref_clk {}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {![dict exists $domains $domain]} {
    error "scan: [$inst getName] is clocked from $domain, which has no chain"
  }
  dict lappend domains $domain $inst
}
dict for {domain flops} $domains {
  puts "scan: $domain has [llength $flops] flops"
}

# Cut the core flops into four stripes of equal count, west to east, one a chain on scan_in[19:16].
set core [serpentine [dict get $domains core_clk]]
set total [llength $core]
for {set chain 0} {$chain < 4} {incr chain} {
  set first [expr {$chain * $total / 4}]
  set last [expr {($chain + 1) * $total / 4 - 1}]
  stitch_chain [lrange $core $first $last] [expr {16 + $chain}]
}

# APB chain on scan_in[20], reference chain on scan_in[21]
stitch_chain [serpentine [dict get $domains pclk]] 20
stitch_chain [serpentine [dict get $domains ref_clk]] 21

# Buffer scan_en as a tree of at most 32 loads a buffer. It reaches the lanes, the clock gates and every
# top flop.
set enable [[[ord::get_db_block] findBTerm scan_en] getNet]
buffer_tree [$enable getName] BUFx4_ASAP7_75t_R 32

write_db $results/scan.odb
