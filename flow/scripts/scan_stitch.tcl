set block [ord::get_db_block]

# CHAINS BY CLOCK
# RAILHEAD_SCAN_CHAINS pairs each clock with its number of chains, in the order of
# the scan ports. A chain never mixes clocks, so no lockup latch is needed.
set chain_clocks {}
foreach {clock count} $::env(RAILHEAD_SCAN_CHAINS) {
  for {set i 0} {$i < $count} {incr i} {
    lappend chain_clocks $clock
  }
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain's flops: east along the lower half of its band, back west along
# the upper half, so both ends lie near the west edge where the scan ports are.
proc order_band {flops} {
  set located [lmap inst $flops {list $inst {*}[flop_location $inst]}]
  set located [lsort -integer -index 2 $located]
  set half [expr {[llength $located] / 2}]
  set lower [lsort -integer -index 1 [lrange $located 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $located $half end]]
  return [lmap entry [concat $lower $upper] {lindex $entry 0}]
}

set placed_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    dict set placed_flops [$inst getName] $inst
  }
}

set chains {}
set assigned 0
foreach clock [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all -exact $chain_clocks $clock]]
  set rising {}
  foreach cell [all_registers -rise_clock [get_clocks $clock] -edge_triggered] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $placed_flops $name]} {
      lappend rising [dict get $placed_flops $name]
    }
  }
  set falling {}
  foreach cell [all_registers -fall_clock [get_clocks $clock] -edge_triggered] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $placed_flops $name]} {
      lappend falling [dict get $placed_flops $name]
    }
  }

  # Bands of equal flop count from south to north
  set by_height [lsort -integer -index 1 [lmap inst $rising {list $inst [lindex [flop_location $inst] 1]}]]
  set total [llength $by_height]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lmap entry [lrange $by_height $first $last] {lindex $entry 0}]
    dict set chains $clock $band [order_band $members]
  }

  # Falling-edge flops go last in the chains of their clock, where no rising-edge
  # flop follows them.
  set band 0
  foreach inst $falling {
    set target [expr {$band % $count}]
    dict set chains $clock $target [concat [dict get $chains $clock $target] [list $inst]]
    incr band
  }
  incr assigned [expr {[llength $rising] + [llength $falling]}]
}

if {$assigned != [dict size $placed_flops]} {
  utl::error FLW 920 "[dict size $placed_flops] scan flops, but only $assigned are clocked by $::env(RAILHEAD_SCAN_CHAINS)"
}

# A chain must not end on the first stage of a synchronizer
proc move_synchronizer_off_end {chain} {
  set last [expr {[llength $chain] - 1}]
  if {![string match *meta_q* [[lindex $chain $last] getName]]} {
    return $chain
  }
  for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
    if {![string match *meta_q* [[lindex $chain $i] getName]]} {
      set end [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $end]]
    }
  }
  utl::error FLW 921 "Chain holds only synchronizer first stages"
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Scan outputs are tied low in the RTL. Take the tie off each one, and remove the
# tie cell if it drives nothing else.
proc free_output_port {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  if {$net eq "NULL"} {
    return
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      set other_loads 0
      foreach iterm [$tie getITerms] {
        set tie_net [$iterm getNet]
        if {$tie_net ne "NULL" && $tie_net ne $net && [$iterm isOutputSignal]} {
          incr other_loads
        }
      }
      if {$other_loads == 0} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $net
  }
}

# STITCHING
set next_band [dict create]
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set clock [lindex $chain_clocks $index]
  set band [expr {[dict exists $next_band $clock] ? [dict get $next_band $clock] : 0}]
  dict set next_band $clock [expr {$band + 1}]
  set chain [move_synchronizer_off_end [dict get $chains $clock $band]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  free_output_port $scan_out
  $scan_out connect $net

  puts [format "chain %d %-10s %5d flops, first %s, last %s" $index $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
