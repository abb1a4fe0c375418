# Clock gate copies by location. A deskew output gate clocks the 134
# registers of its lane's outgoing block, which the placer spreads from the
# deskew column to the lane's pins, and the tree builder then built a tree
# over the whole spread under one gate: in top route 10 the deskew output
# gate of lane 0 stood at 157 um, a leaf of its tree at 91 um took 180 ps
# at SS on its wire, and its registers arrived up to 95 ps after the mean
# of the top's registers. The registers of each gate are cut into groups at
# most clock_gate_group um across (half perimeter), at the widest gap. The
# group nearest the gate stays on it; every other group gets a copy of the
# gate at its own centre, with the same clock, enable and scan enable, so
# that the root tree reaches each group and each gate's own tree is small.
# A group of fewer than min_registers registers joins the group whose
# centre is nearest, smallest first: a copy for one register is clocked
# every cycle, saves nothing, and loads the enable and the scan enable
# (four such copies on top route 11).

source [file join [file dirname [info script]] clock_leaves.tcl]

proc clock_group_centre { group } {
  set sum_x 0
  set sum_y 0
  foreach point $group {
    set sum_x [expr { $sum_x + [lindex $point 1] }]
    set sum_y [expr { $sum_y + [lindex $point 2] }]
  }
  return [list [expr { double($sum_x) / [llength $group] }] [expr { double($sum_y) / [llength $group] }]]
}

proc copy_clock_gates { limit { min_registers 8 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  set gates 0
  set folded 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if { ![string match ICG* [$master getName]] } {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if { $output == "NULL" } {
      continue
    }
    set points {}
    foreach iterm [$output getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    if { [llength $points] < 2 || [clock_leaf_hpwl $points] <= $limit } {
      continue
    }
    lassign [$gate getLocation] gx gy
    set parts [clock_leaf_groups $points $limit]
    while { [llength $parts] > 1 } {
      set sizes [lmap part $parts { llength $part }]
      set smallest [lsearch -exact $sizes [tcl::mathfunc::min {*}$sizes]]
      if { [lindex $sizes $smallest] >= $min_registers } {
        break
      }
      lassign [clock_group_centre [lindex $parts $smallest]] sx sy
      set nearest -1
      set best ""
      for { set i 0 } { $i < [llength $parts] } { incr i } {
        if { $i == $smallest } {
          continue
        }
        lassign [clock_group_centre [lindex $parts $i]] cx cy
        set distance [expr { abs($cx - $sx) + abs($cy - $sy) }]
        if { $best == "" || $distance < $best } {
          set best $distance
          set nearest $i
        }
      }
      lset parts $nearest [concat [lindex $parts $nearest] [lindex $parts $smallest]]
      set parts [lreplace $parts $smallest $smallest]
      incr folded
    }
    set groups {}
    foreach group $parts {
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr { $sum_x + [lindex $point 1] }]
        set sum_y [expr { $sum_y + [lindex $point 2] }]
      }
      set x [expr { round(double($sum_x) / [llength $group]) }]
      set y [expr { round(double($sum_y) / [llength $group]) }]
      lappend groups [list $group $x $y [expr { abs($x - $gx) + abs($y - $gy) }]]
    }
    set groups [lsort -integer -index 3 $groups]
    # the gate moves to the centre of the group that it keeps
    lassign [lindex $groups 0] group x y
    $gate setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    set count 0
    foreach entry [lrange $groups 1 end] {
      lassign $entry group x y
      set name [$gate getName]_copy_$count
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if { $net != "NULL" } {
          [$copy findITerm $pin] connect $net
        }
      }
      set copy_net [odb::dbNet_create $block ${name}_gclk]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
      $copy setPlacementStatus PLACED
      incr count
      incr copies
    }
    incr gates
    utl::info FLW 1181 [format "clock gate %s: %d registers over %.1f um, %d groups" [$gate getName] \
      [llength $points] [clock_leaf_hpwl $points] [llength $groups]]
  }
  global_connect
  detailed_placement
  utl::info FLW 1182 "$gates clock gates over $limit um copied, $copies copies; $folded groups under $min_registers registers folded into their nearest"
}
