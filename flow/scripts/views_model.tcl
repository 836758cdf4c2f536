foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CLOCK DRIVERS
# write_timing_model adds the delay of a clock port's driving cell to every arc,
# and the chip's clock tree drives these ports instead. The functional SDC is
# therefore read without the driving cells of its clock ports.
set stream [open $::env(HANDOFF_SDC)]
set lines [split [read $stream] \n]
close $stream
set clock_ports [lmap line $lines {
  if {![regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} continue
  set port
}]
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
  error "found $dropped driving cells for the [llength $clock_ports] clock ports $clock_ports"
}
set stream [open $::env(HANDOFF_MODEL_SDC) w]
puts $stream [join $kept \n]
close $stream
read_sdc $::env(HANDOFF_MODEL_SDC)

# MODEL
# Only this corner is loaded. With several, the fast model takes the slow
# corner's clock-to-output delays and hides hold misses at the chip level.
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
