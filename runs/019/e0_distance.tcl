# How far each E0 register lies from its row-bus pin, and at what height
source flow/common.tcl

read_technology SS
read_db $::env(DATABASE)

set total 0.0
set count 0
set far 0
set heights [dict create]
foreach bterm [[block] getBTerms] {
  if {![regexp {^rb_in_(flit|dest|valid)\[(\d+)\]$} [$bterm getName] -> kind index]} {
    continue
  }
  set flop [[block] findInst "e0_${kind}\\\[$index\\\]\$_SDFF_PP0_"]
  if {$flop eq "NULL"} {
    continue
  }
  set pin [$bterm getBBox]
  set distance [expr {abs([microns [[$flop getBBox] xMin]] - [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]])}]
  set total [expr {$total + $distance}]
  incr count
  if {$distance > 20} {
    incr far
  }
  dict incr heights [expr {int([microns [[$flop getBBox] yMin]] / 4) * 4}]
}
if {$count == 0} {
  error "no E0 register found by its port's name"
}
puts [format "E0 registers: %d, %.0f um from their pins in x in all, %.1f um each, %d over 20 um" \
  $count $total [expr {$total / $count}] $far]
puts "by height (4 um from y): [lsort -integer -stride 2 -index 0 $heights]"
