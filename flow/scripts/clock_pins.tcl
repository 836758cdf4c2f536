# CLOCK PINS
# Stops the stage when a clock pin of a standard cell (CLK of every register and
# clock gate) or, with srams set, a clock pin of an SRAM has no net. The tree
# builder left one gate's clock pin unconnected in clean-6 without a message
# (run cts-32).
proc check_clock_pins {label srams} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] ? ($srams && [regexp {^clk[01]$} $pin]) : $pin eq "CLK"} {
        if {[$iterm getNet] eq "NULL"} { lappend missing "[$inst getName]/$pin" }
      }
    }
  }
  if {$missing ne {}} {
    error "Clock pins without a net $label: [llength $missing]: [lrange $missing 0 19]"
  }
  puts "Clock pins $label: every one has a net"
}
