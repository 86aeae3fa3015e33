proc place_beside { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc instances_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $found]
}

# one clock buffer and its output net, named PREFIX_buffer_N and PREFIX_N
proc clock_buffer { block master prefix input x y } {
  set index [incr ::clock_buffers($prefix)]
  set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
  set net [odb::dbNet_create $block "${prefix}_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  place_beside $buffer [expr { $x - [$master getWidth] / 2 }] $y
  return $net
}

# repeaters at most STEP apart, and a buffer at the far end
proc clock_hop { block master prefix input from_x from_y to_x to_y step } {
  set count [expr { max(1, int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / double($step)))) }]
  for { set i 1 } { $i < $count } { incr i } {
    set input [clock_buffer $block $master $prefix $input [expr { $from_x + ($to_x - $from_x) * $i / $count }] \
      [expr { $from_y + ($to_y - $from_y) * $i / $count }]]
  }
  return [clock_buffer $block $master $prefix $input $to_x $to_y]
}
