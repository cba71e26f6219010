# port buffers beside their pins, after buffer_ports
#
# Each signal port's buffer stands fixed at the free place nearest its pin, and the net between pin and
# buffer is dont-touch, so that no later repair puts a cell between them or moves the buffer away.

source $::env(FLOW_DIR)/spare_lib.tcl

set micron [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $micron)}]
set reach [expr {round($port_buffer_reach * $micron)}]
set core [$block getCoreArea]
spare_rows $block [expr {round($macro_halo * $micron)}]

set clock_nets {}
foreach clock {clk pclk} {
  lappend clock_nets [[$block findBTerm $clock] getNet]
}

set placed 0
set farthest 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || $net in $clock_nets} continue
  set iterms [$net getITerms]

  # buffer_ports leaves out the inputs that case analysis holds (scan_en, scan_mode)
  if {[llength $iterms] > 1 && [$bterm getIoType] eq "INPUT"} {
    set name [$bterm getName]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer_$name -net_name port_net_$name
    set iterms [$net getITerms]
  }
  if {[llength $iterms] != 1} {
    error "port buffers: port [$bterm getName] meets [llength $iterms] cells where one is expected"
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]

  # the pin's centre, drawn into the core
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set gx [expr {min(max($px, [$core xMin] + [$master getWidth] / 2), [$core xMax] - [$master getWidth] / 2)}]
  set gy [expr {min(max($py, [$core yMin]), [$core yMax])}]
  set place [spare_nearest $gx $gy [list [$master getWidth]] $site $reach $reach]
  if {$place eq ""} {
    error "port buffers: no free place within $port_buffer_reach um of port [$bterm getName]"
  }
  lassign $place index x
  lassign [lindex $::spare_row_list $index] y high segments orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  spare_take $x $y [expr {$x + [$master getWidth]}] $high
  $net setDoNotTouch 1

  set cx [expr {$x + [$master getWidth] / 2}]
  set cy [expr {($y + $high) / 2}]
  set farthest [expr {max($farthest, abs($cx - $px) + abs($cy - $py))}]
  incr placed
}
puts [format "port buffers: %d placed beside their pins, farthest %.2f um from its pin" $placed [expr {$farthest / double($micron)}]]
