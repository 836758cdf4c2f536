source $::env(RAILHEAD_FLOW_DIR)/scripts/tie_padding.tcl
set block [ord::get_db_block]

# ROOT BUFFERS
# The SDC drives every input with buf_2, which cannot drive the wire from the west
# pins to a tree that starts in the middle of the strip. Each clock gets a clkbuf_16,
# which clock_taps.tcl puts back beside its pin after the tree builder has moved it.
# It is marked as netlist logic, because the tree builder skips a net that a clock
# buffer of its own already drives (CTS-0105). insert_buffer crashed without
# -location and names.
foreach clock {clk_core clk_fabric} {
  set box [[$block findBTerm $clock] getBBox]
  set location [list [expr {[$box xMax] / 1000.0 + 2}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  insert_buffer -net $clock -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location $location \
    -buffer_name ${clock}_root_buffer -net_name ${clock}_root
  set buffer [[lindex [[$block findNet $clock] getITerms] 0] getInst]
  $buffer rename ${clock}_root_buffer
  $buffer setSourceType NETLIST
  [[$buffer findITerm X] getNet] rename ${clock}_root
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

# GATES ACROSS THE REGISTER FILE
# A gate whose registers lie on both sides of the register file gets an H-tree
# whose upper buffers fall between the hubs. The legalizer stacked those of about
# twenty gates at the mouths of the register channel, and detailed routing left
# half of its violations there (run route-7). Each such gate is cloned, and the clone
# clocks the registers east of the register file from beside them.
set regfile_box [[$block findInst u_operand.u_regfile.u_copy_a] getBBox]
set split_x [expr {([$regfile_box xMin] + [$regfile_box xMax]) / 2}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match "*__sdlclkp_*" [[$inst getMaster] getName]]} { lappend gates $inst }
}
set cloned 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set east {}
  set west 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set box [[$iterm getInst] getBBox]
    if {([$box xMin] + [$box xMax]) / 2 > $split_x} {
      lappend east $iterm
    } else {
      incr west
    }
  }
  if {$east eq {} || $west == 0} { continue }
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_east"]
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$gated getName]_east"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  set x 0
  set y 0
  foreach iterm $east {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation [expr {$x / [llength $east]}] [expr {$y / [llength $east]}]
  $clone setPlacementStatus PLACED
  incr cloned
}
global_connect
puts "Gates across the register file: $cloned cloned"

# TREE NETS
# With a list of nets the tree builder builds exactly those, so the root nets and
# every clock gate's output are named. One tree takes gates and registers together.
set clock_nets {clk_core_root clk_fabric_root}
foreach inst [$block getInsts] {
  if {[string match "*__sdlclkp_*" [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets]}"
