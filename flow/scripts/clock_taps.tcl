set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc arrival {iterm} {
  set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc distance {iterm x y} {
  set box [$iterm getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# TRUNKS
# The tree builder moves each root buffer to the middle of its sinks. It goes back
# beside its pin, and clkbuf_16 repeaters at most 500 um apart carry the clock along
# a straight trunk to the tree's first buffer. repair_clock_nets would also buffer
# long branches inside the tree, one branch at a time, which skews it.
foreach clock {clk_core clk_fabric} {
  set box [[$block findBTerm $clock] getBBox]
  set x0 [expr {max([$box xMax], [[$block getCoreArea] xMin] + 2000)}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2 - 1360}]
  [$block findInst ${clock}_root_buffer] setLocation $x0 $y0
  set location [[$block findInst clkbuf_0_${clock}_root] getLocation]
  set x1 [lindex $location 0]
  set y1 [lindex $location 1]
  set stages [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 500000.0))}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set x [expr {($x0 + ($x1 - $x0) * $stage / $stages) / 1000.0}]
    set y [expr {($y0 + ($y1 - $y0) * $stage / $stages) / 1000.0}]
    insert_buffer -net ${clock}_root -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
      -buffer_name ${clock}_trunk_buffer_$stage -net_name ${clock}_trunk_$stage
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED BRANCHES
# The tree builder takes every clock gate as a sink beside the flops, so a gate's
# own subtree comes on top, and its flops are clocked up to 2 ns after the free
# flops of the same clock. Each gate moves up the tree by as much as its flops
# are late, to the ancestor net that arrives closest to that. The move takes the
# same time from the gate's enable path, so it is held to the enable's setup
# slack less 0.1 ns. Two rounds, since a moved gate loads its new net with a
# longer wire.
proc branch_flops {net} {
  set flops {}
  set nets [list $net]
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*sdlclkp*" $master] || [[$inst getMaster] isBlock]} { continue }
        if {[$inst findITerm Q] ne "NULL"} {
          lappend flops $iterm
        } elseif {[string match "*clk*" $master] || [string match "*buf*" $master]} {
          set output [$inst findITerm X]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $flops
}

proc root_of {net} {
  while 1 {
    set driver [[driver_of $net] getInst]
    if {[regexp {^(clk_core|clk_fabric)_root_buffer$} [$driver getName] - clock]} { return $clock }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    set net [$input getNet]
  }
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
  return [expr {$sum / max(1, [llength $iterms])}]
}

# Slew on an enable's wire would make its slack look smaller than a buffer makes it
repair_design
estimate_parasitics -placement

set gates {}
foreach inst [$block getInsts] {
  if {[string match "*__sdlclkp_*" [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach round {1 2} {
  set free_mean [dict create]
  foreach clock {clk_core clk_fabric} {
    dict set free_mean $clock [mean_arrival [branch_flops [$block findNet ${clock}_root]]]
  }
  set moved 0
  foreach gate $gates {
    set input [$gate findITerm CLK]
    set flops [branch_flops [[$gate findITerm GCLK] getNet]]
    if {$flops eq {}} { continue }
    set clock [root_of [$input getNet]]
    set late [expr {[mean_arrival $flops] - [dict get $free_mean $clock]}]
    set slack [get_property [get_pins [$gate getName]/GATE] slack_max]
    if {$slack ne "" && $slack < 1e10} {
      set late [expr {min($late, $slack - 0.1)}]
    }
    if {$late < 0.15} { continue }
    set wanted [expr {[arrival $input] - $late}]
    set net [$input getNet]
    while 1 {
      set driver [[driver_of $net] getInst]
      if {[$driver getName] eq "${clock}_root_buffer" || [$driver findITerm A] eq "NULL"} { break }
      set parent [[$driver findITerm A] getNet]
      set here [arrival [driver_of $net]]
      set above [arrival [$driver findITerm A]]
      if {abs($above - $wanted) >= abs($here - $wanted)} { break }
      set net $parent
    }
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      incr moved
    }
  }
  puts "Gated branches, round $round: $moved gates moved up"
  estimate_parasitics -placement
}

# SRAM CLOCK PINS
# Each SRAM clock pin joins the nearest ungated leaf net. A read port whose leaf
# arrives less than 0.15 ns ahead of its earliest capture flop moves up the tree
# until it does.
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_.*leaf.*_clk_core_root$} [$net getName]]} { lappend leaves $net }
}
set early [dict create]
foreach {memory pin} $::sram_clock_pins {
  set iterm [[$block findInst $memory] findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    set span [distance [driver_of $net] $x $y]
    if {$span < $best_distance} { set best $net; set best_distance $span }
  }
  set flops [dict get $::sram_capture $memory/$pin]
  if {$flops ne {}} {
    set earliest 1e9
    foreach flop $flops {
      set earliest [expr {min($earliest, [arrival [[$block findInst $flop] findITerm CLK]])}]
    }
    while {[arrival [driver_of $best]] > $earliest - 0.15} {
      set inst [[driver_of $best] getInst]
      if {[$inst getName] eq "clk_core_root_buffer"} { break }
      set best [[$inst findITerm A] getNet]
    }
    dict set early $memory/$pin $earliest
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.0f um from its driver" $memory $pin [$best getName] \
    [expr {[distance [driver_of $best] $x $y] / 1000.0}]]
}
estimate_parasitics -placement

# A clkbuf_16 of its own beside the leaf driver keeps the long wire to the macro
# edge off the leaf, whose flops otherwise see up to 0.34 ns of slew at typical.
foreach {memory pin} $::sram_clock_pins {
  set location [[[driver_of [[[$block findInst $memory] findITerm $pin] getNet]] getInst] getLocation]
  insert_buffer -load_pins [get_pins $memory/$pin] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
}
estimate_parasitics -placement

# Most capture flops sit behind clock gates, so even a leaf can be 1 ns early. Such
# a read port gets up to three clkbuf_8 beside its pin, about 0.3 ns each.
for {set round 1} {$round <= 3} {incr round} {
  set added 0
  dict for {name earliest} $early {
    set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
    if {$earliest - [arrival $iterm] > 0.45} {
      set box [$iterm getBBox]
      insert_buffer -load_pins [get_pins $name] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name sram_clock_delay_buffer -net_name sram_clock_delay
      incr added
    }
  }
  if {$added == 0} { break }
  estimate_parasitics -placement
}

# LEAF SLEW
# A leaf whose sinks spread over more than 250 um (half perimeter) leaves its far
# sinks over 150 ps of slew at typical. Its sinks are split in two along the longer
# side, and each half gets a clkbuf_16 at its centre, so the leaf stays balanced.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match "*clkbuf*" [[[$driver getInst] getMaster] getName]]} { continue }
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[string match "clkbuf_*" [[$iterm getInst] getName]]} { set leaf 0 }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {!$leaf || [llength $sinks] < 4} { continue }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height < 250000} { continue }
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
    set pins {}
    set x 0
    set y 0
    foreach sink $part {
      set iterm [lindex $sink 0]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
      -location [list [expr {$x / [llength $part] / 1000.0}] [expr {$y / [llength $part] / 1000.0}]] \
      -buffer_name leaf_split_buffer -net_name leaf_split
  }
  incr split
}
puts "Leaf slew: $split leaves split"
estimate_parasitics -placement
# PORT REGISTERS
# Port budgets count from the mean clock arrival of the registers on port paths.
# The tree clocks the peripheral-bus registers in the hub's east column about
# 1.2 ns before the host-bus registers in the west one (run cts-7), so both sit
# near the sign-off's limit of 0.6 ns from the mean. The early registers on a leaf
# share a clkbuf_4 of their own, round by round, until none lies more than 0.2 ns
# ahead of the mean. A clkbuf_2 left up to 12 registers at 0.21 to 0.26 ns of clock
# slew at tt, over the 150 ps limit (route-13, run cts-9).
set port_inputs [get_ports {hs_hsel hs_haddr* hs_htrans* hs_hwrite hs_hsize* hs_hburst* hs_hprot* hs_hwdata* hs_hready pm_hrdata* pm_hready pm_hresp event_in*}]
set port_outputs [get_ports {hs_hreadyout hs_hresp hs_hrdata* pm_haddr* pm_htrans* pm_hwrite pm_hsize* pm_hburst* pm_hprot* pm_hmastlock pm_hwdata* deadline_miss*}]
set port_registers [dict create]
set port_pins {}
foreach path [find_timing_paths -from $port_inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $port_outputs -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path startpoint]
}
set seen [dict create]
foreach pin $port_pins {
  if {[$pin is_top_level_port]} { continue }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[dict exists $seen [$inst getName]]} { continue }
  dict set seen [$inst getName] 1
  if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [catch {root_of $net} clock]} { continue }
  dict lappend port_registers $clock [$inst findITerm CLK]
}

proc report_port_registers {registers} {
  dict for {clock pins} $registers {
    set mean [mean_arrival $pins]
    set values [lmap iterm $pins { expr {[arrival $iterm] - $mean} }]
    puts [format "Port registers on %s: %d, mean %.3f ns, from %+.3f to %+.3f ns" $clock [llength $pins] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
report_port_registers $port_registers

foreach round {1 2 3 4 5 6} {
  set delayed 0
  dict for {clock pins} $port_registers {
    set mean [mean_arrival $pins]
    set early [dict create]
    foreach iterm $pins {
      if {[arrival $iterm] < $mean - 0.2} {
        dict lappend early [[$iterm getNet] getName] $iterm
      }
    }
    dict for {net iterms} $early {
      set box [[lindex $iterms 0] getBBox]
      insert_buffer -load_pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/CLK }] \
        -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name port_clock_buffer -net_name port_clock
      incr delayed
    }
    estimate_parasitics -placement
  }
  puts "Port registers, round $round: $delayed buffers added"
  if {$delayed == 0} { break }
}
report_port_registers $port_registers
