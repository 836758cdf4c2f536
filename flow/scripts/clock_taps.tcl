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

proc worst_slew {iterm} {
  set value [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc distance {iterm x y} {
  set box [$iterm getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Every net of a clock from its pin down, as {net gated}, through repeaters and
# clock gates
proc clock_nets {clock} {
  set block [ord::get_db_block]
  set nets {}
  set todo [list [list [[$block findBTerm $clock] getNet] 0]]
  while {$todo ne {}} {
    lassign [lindex $todo 0] net gated
    set todo [lrange $todo 1 end]
    lappend nets [list $net $gated]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "*sdlclkp*" $master]} {
        lappend todo [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {[regexp {__(clk)?buf_|__clkdlybuf} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend todo [list $output $gated] }
      }
    }
  }
  return $nets
}

proc register_pins {clock} {
  set pins {}
  foreach entry [clock_nets $clock] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms { set sum [expr {$sum + [arrival $iterm]}] }
  return [expr {$sum / max(1, [llength $iterms])}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The gates now stand beside their registers, so many enables cross the hub
repair_design
estimate_parasitics -placement

# CLOCK NET SLEW
# Every clock net is held to RAILHEAD_CLOCK_SLEW at ss with placement parasitics.
# A weak driver is sized up first. The loads of a net that is still over are split
# in two at the widest gap along the longer side of their box, and the driver gets
# a twin on the same input for the second group, placed at that group's centre,
# so that no register gets a deeper tree. In this session the timer keeps the
# slew that a net had before its twins were connected, so an upper net that the
# twins lengthen can stay over the limit unseen (run cts-26).
set limit $::env(RAILHEAD_CLOCK_SLEW)
set stronger [dict create \
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_16 \
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 \
  sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4]
set db [ord::get_db]

proc centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set twins 0
for {set round 1} {$round <= 6} {incr round} {
  set sized 0
  set split 0
  foreach clock {clk_core clk_fabric} {
    foreach entry [clock_nets $clock] {
      set net [lindex $entry 0]
      set driver [driver_of $net]
      if {$driver eq "" || [string match "*_root_buffer" [[$driver getInst] getName]]} { continue }
      set sinks {}
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set worst [expr {max($worst, [worst_slew $iterm])}]
        set box [$iterm getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      if {$worst <= $limit || $sinks eq {}} { continue }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $stronger $master]} {
        $inst swapMaster [$db findMaster [dict get $stronger $master]]
        incr sized
        continue
      }
      if {[llength $sinks] == 1} { continue }
      set xs [lmap sink $sinks { lindex $sink 1 }]
      set ys [lmap sink $sinks { lindex $sink 2 }]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set axis [expr {$width > $height ? 1 : 2}]
      set sorted [lsort -integer -index $axis $sinks]
      set cut 1
      set widest -1
      for {set index 1} {$index < [llength $sorted]} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} { set widest $gap; set cut $index }
      }
      set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_twin$twins"]
      $twin setLocation {*}[centre [lrange $sorted $cut end]]
      $twin setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set twin_net [odb::dbNet_create $block "[$net getName]_twin$twins"]
      $twin_net setSigType CLOCK
      [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
      foreach sink [lrange $sorted $cut end] {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $twin_net
      }
      incr twins
      incr split
    }
  }
  global_connect
  estimate_parasitics -placement
  puts "Clock net slew, round $round: $sized drivers sized up, $split drivers twinned"
  if {$sized + $split == 0} { break }
}

# EARLY BRANCHES
# Gated branches carry the gate and its own tree, so their registers arrive later
# than the free ones. A branch whose registers all arrive more than
# RAILHEAD_CLOCK_WINDOW ns ahead of the latest register of their clock gets a
# delay chain at its top: clock delay cells (clkdlybuf4s50_1, 0.8 ns at ss, and
# clkdlybuf4s25_1, 0.48 ns) and a clkbuf_16 that drives the branch as before, so
# that none of its registers passes the latest. The search runs from the pin down
# and counts what a branch's ancestors already got. The cells scale with the corner as
# clkbuf_16 does (tt and ff within 5% of its ratios).
set window $::env(RAILHEAD_CLOCK_WINDOW)
set steps {sky130_fd_sc_hd__clkdlybuf4s50_1 0.8 sky130_fd_sc_hd__clkdlybuf4s25_1 0.48}
for {set round 1} {$round <= 3} {incr round} {
  set delayed 0
  foreach clock {clk_core clk_fabric} {
    set order {}
    set children [dict create]
    set early [dict create]
    set late [dict create]
    foreach entry [clock_nets $clock] {
      set net [lindex $entry 0]
      set name [$net getName]
      lappend order $net
      dict set children $name {}
      if {[driver_of $net] ne ""} {
        set driver [[driver_of $net] getInst]
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input ne "NULL" && [dict exists $children [[$input getNet] getName]]} {
          dict lappend children [[$input getNet] getName] $net
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
          set time [arrival $iterm]
          dict set early $name [expr {[dict exists $early $name] ? min([dict get $early $name], $time) : $time}]
          dict set late $name [expr {[dict exists $late $name] ? max([dict get $late $name], $time) : $time}]
        }
      }
    }
    foreach net [lreverse $order] {
      set name [$net getName]
      foreach child [dict get $children $name] {
        set child_name [$child getName]
        if {![dict exists $early $child_name]} { continue }
        dict set early $name [expr {[dict exists $early $name] ? min([dict get $early $name], [dict get $early $child_name]) : [dict get $early $child_name]}]
        dict set late $name [expr {[dict exists $late $name] ? max([dict get $late $name], [dict get $late $child_name]) : [dict get $late $child_name]}]
      }
    }
    set root [lindex $order 0]
    set latest [dict get $late [$root getName]]
    set todo [lmap child [dict get $children [$root getName]] { list $child 0.0 }]
    while {$todo ne {}} {
      lassign [lindex $todo 0] net shift
      set todo [lrange $todo 1 end]
      set name [$net getName]
      if {![dict exists $early $name] || [dict get $early $name] + $shift >= $latest - $window} { continue }
      set room [expr {$latest - [dict get $late $name] - $shift - 0.1}]
      set need [expr {$latest - $window / 2 - [dict get $early $name] - $shift}]
      set budget [expr {min($room, $need) - 0.3}]
      if {$budget < 0} {
        # Registers on a net that also feeds later branches get a chain of their own
        set pins {}
        set first 1e9
        set last -1e9
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm Q] eq "NULL"} { continue }
          set time [expr {[arrival $iterm] + $shift}]
          if {$time >= $latest - $window} { continue }
          lappend pins $iterm
          set first [expr {min($first, $time)}]
          set last [expr {max($last, $time)}]
        }
        set own [expr {min($latest - $last - 0.1, $latest - $window / 2 - $first) - 0.3}]
        if {$pins ne {} && $own >= 0} {
          set box [[lindex $pins 0] getBBox]
          set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
          set chain {}
          foreach {cell delay} $steps {
            while {$own >= $delay} {
              lappend chain $cell
              set own [expr {$own - $delay}]
            }
          }
          lappend chain sky130_fd_sc_hd__clkbuf_16
          insert_buffer -load_pins [lmap iterm $pins { get_pins [[$iterm getInst] getName]/CLK }] \
            -buffer_cell [lindex $chain 0] -location $location -buffer_name branch_delay_cell -net_name branch_delay
          set tail [[lindex $pins 0] getNet]
          foreach cell [lrange $chain 1 end] {
            insert_buffer -net [$tail getName] -buffer_cell $cell -location $location \
              -buffer_name branch_delay_cell -net_name branch_delay
          }
          incr delayed [llength $chain]
        }
      }
      if {$budget >= 0} {
        lassign [[[driver_of $net] getInst] getLocation] x y
        set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        set shift [expr {$shift + 0.3}]
        foreach {cell delay} $steps {
          while {$budget >= $delay} {
            insert_buffer -net $name -buffer_cell $cell -location $location \
              -buffer_name branch_delay_cell -net_name branch_delay
            set budget [expr {$budget - $delay}]
            set shift [expr {$shift + $delay}]
            incr delayed
          }
        }
        insert_buffer -net $name -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $location \
          -buffer_name branch_delay_buffer -net_name branch_delay
        incr delayed
      }
      foreach child [dict get $children $name] { lappend todo [list $child $shift] }
    }
  }
  estimate_parasitics -placement
  puts "Early branches, round $round: $delayed cells added"
  if {$delayed == 0} { break }
}

# SRAM CLOCK PINS
# Each SRAM clock pin joins the latest free net of the tree whose driver lies
# within 250 um and that still arrives 0.15 ns ahead of the earliest flop that
# captures its read data. A pin whose arrival is later than that after the
# connection moves up the tree.
set sram_earliest [dict create]
set free_nets {}
foreach entry [clock_nets clk_core] {
  lassign $entry net gated
  if {$gated} { continue }
  set driver [driver_of $net]
  if {$driver eq "" || [string match "*_root_buffer" [[$driver getInst] getName]]} { continue }
  if {[string match "*clkdlybuf*" [[[$driver getInst] getMaster] getName]]} { continue }
  lappend free_nets $net
}
foreach {memory pin} $::sram_clock_pins {
  set iterm [[$block findInst $memory] findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set earliest 1e9
  foreach flop [dict get $::sram_capture $memory/$pin] {
    set earliest [expr {min($earliest, [arrival [[$block findInst $flop] findITerm CLK]])}]
  }
  set best ""
  set best_arrival -1e9
  set nearest ""
  set nearest_distance 1e12
  foreach net $free_nets {
    set driver [driver_of $net]
    set span [distance $driver $x $y]
    if {$span < $nearest_distance} { set nearest $net; set nearest_distance $span }
    if {$span > 250000} { continue }
    set time [arrival $driver]
    if {$time <= $earliest - 0.15 && $time > $best_arrival} { set best $net; set best_arrival $time }
  }
  if {$best eq "" || [dict get $::sram_capture $memory/$pin] eq {}} { set best $nearest }
  $iterm connect $best
  if {[dict get $::sram_capture $memory/$pin] ne {}} { dict set sram_earliest $memory/$pin $earliest }
}
estimate_parasitics -placement

# Pins that share a net slow it down, so each read port is checked once all hang
dict for {name earliest} $sram_earliest {
  set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
  while {[arrival $iterm] > $earliest - 0.15} {
    set inst [[driver_of [$iterm getNet]] getInst]
    set parent [[$inst findITerm A] getNet]
    while {[string match "*clkdlybuf*" [[[[driver_of $parent] getInst] getMaster] getName]]} {
      set parent [[[[driver_of $parent] getInst] findITerm A] getNet]
    }
    if {[string match "*_root_buffer" [[[driver_of $parent] getInst] getName]]} { break }
    $iterm disconnect
    $iterm connect $parent
    estimate_parasitics -placement
  }
  puts [format "%s on %s, %.2f ns ahead of its capture flops" $name [[$iterm getNet] getName] [expr {$earliest - [arrival $iterm]}]]
}

# PORT REGISTERS
# Port budgets count from the mean clock arrival of the registers on port paths,
# and the rest of the logic from that of all registers. Early registers on a leaf
# share a clkbuf_4 of their own, round by round, until none lies more than 0.2 ns
# ahead of the mean of all registers of their clock. A clkbuf_2 left up to 12
# registers at 0.21 to 0.26 ns of clock slew at tt (route-13, run cts-9).
set port_inputs [get_ports {hs_hsel hs_haddr* hs_htrans* hs_hwrite hs_hsize* hs_hburst* hs_hprot* hs_hwdata* hs_hready pm_hrdata* pm_hready pm_hresp event_in*}]
set port_outputs [get_ports {hs_hreadyout hs_hresp hs_hrdata* pm_haddr* pm_htrans* pm_hwrite pm_hsize* pm_hburst* pm_hprot* pm_hmastlock pm_hwdata* deadline_miss*}]
set port_pins {}
foreach path [find_timing_paths -from $port_inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $port_outputs -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path startpoint]
}
set port_flops [dict create]
foreach pin $port_pins {
  if {[$pin is_top_level_port]} { continue }
  dict set port_flops [[sta::sta_to_db_inst [$pin instance]] getName] 1
}
set port_registers [dict create]
set all_mean [dict create]
foreach clock {clk_core clk_fabric} {
  set pins [register_pins $clock]
  dict set all_mean $clock [mean_arrival $pins]
  foreach iterm $pins {
    if {[dict exists $port_flops [[$iterm getInst] getName]]} { dict lappend port_registers $clock $iterm }
  }
}

proc report_port_registers {registers all_mean} {
  dict for {clock pins} $registers {
    set mean [mean_arrival $pins]
    set values [lmap iterm $pins { expr {[arrival $iterm] - $mean} }]
    puts [format "Port registers on %s: %d, mean %.3f ns (all registers %.3f), from %+.3f to %+.3f ns" $clock \
      [llength $pins] $mean [dict get $all_mean $clock] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
report_port_registers $port_registers $all_mean

foreach round {1 2 3 4 5 6} {
  set delayed 0
  dict for {clock pins} $port_registers {
    set mean [dict get $all_mean $clock]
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
report_port_registers $port_registers $all_mean
