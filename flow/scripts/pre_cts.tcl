source $::env(RAILHEAD_FLOW_DIR)/scripts/tie_padding.tcl
set block [ord::get_db_block]

# ROOT BUFFERS AND TRUNKS
# The SDC drives every input with buf_2, which cannot drive the wire from the west
# pins to a tree that starts in the middle of the strip. Each clock gets a clkbuf_16
# beside its pin and a straight trunk of clkbuf_16 at most 500 um apart to the
# centre of its registers, where the tree builder starts. All are marked as netlist
# logic, because the tree builder skips a net that a clock buffer of its own
# already drives (CTS-0105). insert_buffer crashed without -location and names.
# Each insert_buffer on the root net goes between the last repeater and the
# registers, so the trunk is inserted from the pin outwards.
foreach clock {clk_core clk_fabric} {
  set box [[$block findBTerm $clock] getBBox]
  set x0 [expr {max([$box xMax], [[$block getCoreArea] xMin] + 2000)}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2 - 1360}]
  insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]] \
    -buffer_name ${clock}_root_buffer -net_name ${clock}_root
  set buffer [[lindex [[$block findNet $clock] getITerms] 0] getInst]
  $buffer rename ${clock}_root_buffer
  $buffer setSourceType NETLIST
  [[$buffer findITerm X] getNet] rename ${clock}_root

  set x1 0
  set y1 0
  set count 0
  set nets [list [$block findNet ${clock}_root]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match "*__sdlclkp_*" [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$inst findITerm Q] ne "NULL"} {
        lassign [$inst getLocation] x y
        set x1 [expr {$x1 + $x}]
        set y1 [expr {$y1 + $y}]
        incr count
      }
    }
  }
  set x1 [expr {$x1 / $count}]
  set y1 [expr {$y1 / $count}]
  set stages [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / 500000.0))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {($x0 + ($x1 - $x0) * $stage / $stages) / 1000.0}]
    set y [expr {($y0 + ($y1 - $y0) * $stage / $stages) / 1000.0}]
    insert_buffer -net ${clock}_root -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
      -buffer_name ${clock}_trunk_buffer_$stage -net_name ${clock}_trunk_$stage
  }
}
foreach inst [$block getInsts] {
  if {[string match "*_trunk_buffer_*" [$inst getName]]} { $inst setSourceType NETLIST }
}

# SRAM CLOCK PINS
# Read data leaves an SRAM on the falling edge and is captured on the next rising
# edge, so an SRAM clock must not arrive after its capture flops. The twelve SRAM
# clock pins are taken off the clock here, and post_cts.tcl hangs each on the tree
# net that arrives just ahead of them.
set ::sram_clock_pins {}
foreach memory {u_fetch.u_imem.u_bank0 u_fetch.u_imem.u_bank1 u_fetch.u_imem.u_bank2 u_fetch.u_imem.u_bank3
                u_lsu.u_dmem.u_lane0 u_lsu.u_dmem.u_lane1 u_lsu.u_dmem.u_lane2 u_lsu.u_dmem.u_lane3} {
  lappend ::sram_clock_pins $memory clk0
}
foreach copy {u_copy_a u_copy_b} {
  lappend ::sram_clock_pins u_operand.u_regfile.$copy clk0 u_operand.u_regfile.$copy clk1
}

# Capture flops within four cells of each read port
set ::sram_capture [dict create]
foreach {memory pin} $::sram_clock_pins {
  set inst [$block findInst $memory]
  set port [string index $pin end]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [string match "dout$port*" [[$iterm getMTerm] getName]]} {
      lappend frontier $iterm
    }
  }
  set flops {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] isBlock]} { continue }
        if {[$cell findITerm CLK] eq "NULL"} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal]} { lappend next $output }
          }
        } elseif {[$cell findITerm Q] ne "NULL"} {
          lappend flops [$cell getName]
        }
      }
    }
    set frontier $next
  }
  dict set ::sram_capture $memory/$pin [lsort -unique $flops]
  [$inst findITerm $pin] disconnect
}

# GATES BESIDE THEIR REGISTERS
# Placement puts a clock gate beside its enable logic, up to 1 mm from its
# registers. Each gate's registers are split at the widest gap along the longer
# side of their box until every group spans at most RAILHEAD_GATE_SPAN um (width
# plus height), and every group gets a gate of its own at its centre: the first
# group keeps the gate, the others get clones with the same clock, enable and
# test enable.
set span_limit [expr {$::env(RAILHEAD_GATE_SPAN) * 1000}]

proc register_groups {sinks limit} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} { set widest $gap; set cut $index }
  }
  return [concat [register_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [register_groups [lrange $sorted $cut end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match "*__sdlclkp_*" [[$inst getMaster] getName]]} { lappend gates $inst }
}
# The tree builder drops one of two sinks that stand at the same point: in
# clean-6 the clock pin of u_periph_master.g_slot[6].u_slot_gate.u_cell was left
# unconnected; the gate had been put at the same point as the gate of g_slot[3]
# (run cts-32). Every gate therefore gets a location on the site grid that no
# other cell holds.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[string match "*__sdlclkp_*" [[$inst getMaster] getName]]} { continue }
  if {[$inst isPlaced]} { dict set taken [$inst getLocation] 1 }
}
proc free_location {x y} {
  upvar site_width site_width row_height row_height core core taken taken
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  set step 0
  while {[dict exists $taken [list $x $y]]} {
    incr step
    set x [expr {$x + ($step % 2 ? $step : -$step) * $site_width}]
  }
  dict set taken [list $x $y] 1
  return [list $x $y]
}

set moved 0
set cloned 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$sinks eq {}} { continue }
  set groups [register_groups $sinks $span_limit]
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$index == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr cloned
    }
    lassign [free_location $x $y] x y
    lassign [$cell getLocation] old_x old_y
    if {$index == 0 && abs($old_x - $x) + abs($old_y - $y) > 20000} { incr moved }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "Clock gates: [llength $gates], $moved placed beside their registers, $cloned clones"
