# Decode lane scan chains

set scan_chains 4

# Replace each DFFHQN by the SDFH of the same drive and threshold. The two masters differ in pin count,
# so each flop is rebuilt under its own name, and SE joins the scan_en net.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL" && $net ne ""} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  set left [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|DHL|DLL)}]
  if {[llength $left]} {
    error "scan: [llength $left] registers have no scan twin, such as [lindex $left 0]"
  }
  puts "scan: $count flops replaced by scan flops"
}

# Return the net of a port, making one if the port has none.
proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block "${port}_net"]
    $bterm connect $net
  }
  return $net
}

# Stitch the placed scan flops into balanced chains by location. The lane is cut into vertical stripes of
# equal flop count, one a chain, and each chain runs south along the west half of its stripe and back
# north along the east half, so it starts and ends at the north edge, where the scan ports are.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {5 * $dbu}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set order {}
    foreach half [list [lrange $stripe 0 [expr {$middle - 1}]] [lrange $stripe $middle end]] direction {down up} {
      set keyed {}
      foreach flop $half {
        lassign $flop inst x y
        set row [expr {$y / $band}]
        if {$direction eq "down"} {
          set row [expr {-$row}]
        }
        if {$row % 2} {
          set x [expr {-$x}]
        }
        lappend keyed [list $inst $row $x]
      }
      foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend order [lindex $entry 0]
      }
    }

    set net [scan_port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
        $output connect $net
      }
    }
    connect_scan_output "scan_out\[$chain\]" $net
    puts "scan: chain $chain has [llength $order] flops"
  }
}

# Drive a scan output from the end of its chain. The netlist ties scan outputs low, through the port
# buffer where synthesis put one, so the tie is cut off and removed once it drives nothing.
proc connect_scan_output {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver ""
  if {$old ne "NULL" && $old ne ""} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie $old
    if {$tie ne "NULL" && $tie ne ""} {
      $bterm disconnect
    }
    $bterm connect $net
  }
  if {$tie ne "NULL" && $tie ne ""} {
    set loads [llength [lsearch -all -inline -not [lmap iterm [$tie getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads == 0 && [llength [$tie getBTerms]] == 0} {
      foreach iterm [$tie getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie
    }
  }
}
