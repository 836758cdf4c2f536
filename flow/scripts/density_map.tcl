read_db $::env(MAP_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir [file dirname $::env(MAP_CELLS)]

# CELLS
# One line a standard cell: box in um and the pins on signal nets. Density and
# pin density per tile are counted from this by density_map.py.
set stream [open $::env(MAP_CELLS) w]
puts $stream "name\tmaster\tx1\ty1\tx2\ty2\tsignal_pins"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
      incr pins
    }
  }
  set box [$inst getBBox]
  puts $stream [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d" [$inst getName] [$master getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] $pins]
}
close $stream

# MACROS AND ROWS
set stream [open $::env(MAP_BOXES) w]
puts $stream "kind\tname\tx1\ty1\tx2\ty2"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream [format "macro\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $stream [format "row\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$row getName] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $stream
puts "density map: [llength [$block getInsts]] instances written to $::env(MAP_CELLS)"
