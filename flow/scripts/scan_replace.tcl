set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SCAN FLOPS
# Every flop becomes its sdf twin with the same name and connections. The scan
# data pins stay open until the chains are stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sky130_fd_sc_hd__df* [$master getName]]} {
    continue
  }
  set twin_name [string map {__df __sdf} [$master getName]]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "[$master getName] has no scan twin"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr swapped $twin_name
}

set total 0
dict for {master count} $swapped {
  puts [format "scan flops %-28s %6d" $master $count]
  incr total $count
}
puts "scan flops total $total"

set left [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] {sky130_fd_sc_hd__dl[rx]*}]]
if {$left > 0} {
  utl::warn FLW 911 "$left latches stay outside the scan chains"
}
