# Clock leaves that span the die. The deskew registers of one gated clock
# stand partly beside the deskew macros and partly at their lane's pins,
# and the tree builder gave some of its leaf buffers sinks up to 120 um
# apart (top route 5: 104 ps of clock slew at TT against 60 ps on the
# output registers of lane 1). Each leaf whose sinks span more than
# clock_leaf_span um (half perimeter) is cut into groups of sinks at most
# clock_leaf_group um across. The group nearest the leaf buffer stays on
# it, and the buffer moves to that group's centre; every other group gets a
# copy of the buffer at its own centre, fed from the leaf buffer's input
# net, so that the long wire moves to the net above, where it ends at one
# buffer input. The tree builder's dummy loads stay on the leaf buffer.
# A leaf buffer that stands more than clock_leaf_reach um from the centre
# of its sinks moves to that centre: in top route 6 one stood about 100 um
# from its 19 deskew registers and gave them 117 ps of clock slew at TT.
# A leaf whose sinks are all clock gates is cut only with
# CLOCK_SPLIT_GATE_LEAVES = 1 (flow/lttpr/config.mk).
set clock_leaf_span 40.0
set clock_leaf_group 25.0
set clock_leaf_reach 15.0

# half perimeter of a list of {iterm x y}, in um
proc clock_leaf_hpwl { points } {
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu }]
}

# cut at the widest gap along the longer side until each group is small
proc clock_leaf_groups { points limit } {
  if { [llength $points] <= 1 || [clock_leaf_hpwl $points] <= $limit } {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set index [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -integer -index $index $points]
  set cut 1
  set widest -1
  for { set i 1 } { $i < [llength $sorted] } { incr i } {
    set gap [expr { [lindex $sorted $i $index] - [lindex $sorted [expr { $i - 1 }] $index] }]
    if { $gap > $widest } {
      set widest $gap
      set cut $i
    }
  }
  return [concat [clock_leaf_groups [lrange $sorted 0 [expr { $cut - 1 }]] $limit] \
    [clock_leaf_groups [lrange $sorted $cut end] $limit]]
}

proc split_clock_leaves { span limit reach } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set moved 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    # sinks are clock pins; the tree builder's dummy loads stay where they are
    set points {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]] } {
        continue
      }
      if { [[$iterm getMTerm] getName] != "CLK" } {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    if { !$leaf || [llength $points] == 0 } {
      continue
    }
    # leaves of clock gates alone stay whole unless CLOCK_SPLIT_GATE_LEAVES
    if { ![env_var_equals CLOCK_SPLIT_GATE_LEAVES 1] } {
      set gates_only 1
      foreach point $points {
        if { ![string match ICG* [[[[lindex $point 0] getInst] getMaster] getName]] } {
          set gates_only 0
        }
      }
      if { $gates_only } {
        continue
      }
    }
    if { [llength $points] > 1 && [clock_leaf_hpwl $points] > $span } {
      lappend leaves [list $net $driver $points]
      continue
    }

    # far from its sinks
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr { $sum_x + [lindex $point 1] }]
      set sum_y [expr { $sum_y + [lindex $point 2] }]
    }
    set x [expr { round(double($sum_x) / [llength $points]) }]
    set y [expr { round(double($sum_y) / [llength $points]) }]
    set buffer [$driver getInst]
    lassign [$driver getAvgXY] found bx by
    if { abs($x - $bx) + abs($y - $by) > $reach * $dbu } {
      set master [$buffer getMaster]
      $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      utl::info FLW 1153 [format "clock leaf %s: buffer moved %.1f um to its %d sinks" [$net getName] \
        [expr { double(abs($x - $bx) + abs($y - $by)) / $dbu }] [llength $points]]
      incr moved
    }
  }

  set added 0
  foreach leaf $leaves {
    lassign $leaf net driver points
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set input [[$buffer findITerm A] getNet]
    lassign [$buffer getLocation] bx by
    set groups {}
    foreach group [clock_leaf_groups $points $limit] {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr { $sum_x + [lindex $point 1] }]
        set sum_y [expr { $sum_y + [lindex $point 2] }]
      }
      set x [expr { round(double($sum_x) / [llength $group]) }]
      set y [expr { round(double($sum_y) / [llength $group]) }]
      lappend groups [list $group $x $y [expr { abs($x - $bx) + abs($y - $by) }]]
    }
    set groups [lsort -integer -index 3 $groups]
    lassign [lindex $groups 0] group x y
    $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    set count 0
    foreach entry [lrange $groups 1 end] {
      lassign $entry group x y
      set name [$buffer getName]_split_$count
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $copy setPlacementStatus PLACED
      incr count
      incr added
    }
    utl::info FLW 1151 [format "clock leaf %s: %d sinks over %.1f um, %d groups" [$net getName] \
      [llength $points] [clock_leaf_hpwl $points] [llength $groups]]
  }
  global_connect
  utl::info FLW 1152 "[llength $leaves] clock leaves over $span um cut, $added buffers added, $moved buffers moved to their sinks"
}
