# The resizer's tree for scan_en left up to 65 enable pins on one buffer,
# at 150 ps of slew, and the scan enable's setup time grows with that slew.
# The tree is rebuilt here as three levels of buffers over balanced
# clusters of the enable pins, below the port buffer, ahead of timing
# repair.
proc scan_enable_split { points limit } {
  if { [llength $points] <= $limit } {
    return [list $points]
  }
  set xs [lsort -real [lmap point $points { lindex $point 1 }]]
  set ys [lsort -real [lmap point $points { lindex $point 2 }]]
  set index [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -real -index $index $points]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [scan_enable_split [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [scan_enable_split [lrange $sorted $half end] $limit]]
}

proc scan_enable_level { block clusters master prefix } {
  set drivers {}
  set count 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach point $cluster {
      set sum_x [expr { $sum_x + [lindex $point 1] }]
      set sum_y [expr { $sum_y + [lindex $point 2] }]
    }
    set x [expr { round($sum_x / [llength $cluster]) }]
    set y [expr { round($sum_y / [llength $cluster]) }]
    set buffer [odb::dbInst_create $block $master ${prefix}_$count]
    set net [odb::dbNet_create $block ${prefix}_net_$count]
    [$buffer findITerm Y] connect $net
    foreach point $cluster {
      [lindex $point 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr count
  }
  return $drivers
}

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer [[lindex [$port_net getITerms] 0] getInst]
set enable [[$port_buffer findITerm Y] getNet]

# pins below the resizer's buffers
set sinks {}
set tree_buffers {}
set nets [list $enable]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$inst getName] == "scan_en_gates_buffer" } {
      continue
    }
    if { [string match INV* $master] } {
      utl::error FLW 1010 "scan_en tree holds inverter [$inst getName]"
    }
    if { [string match BUF* $master] } {
      lappend tree_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
}

foreach inst $tree_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}

set db [ord::get_db]
set leaves [scan_enable_level $block [scan_enable_split $sinks 24] \
  [$db findMaster BUFx6f_ASAP7_75t_SL] scan_en_leaf]
set branches [scan_enable_level $block [scan_enable_split $leaves 8] \
  [$db findMaster BUFx12f_ASAP7_75t_SL] scan_en_branch]
set trunks [scan_enable_level $block [scan_enable_split $branches 4] \
  [$db findMaster BUFx16f_ASAP7_75t_SL] scan_en_trunk]
foreach trunk $trunks {
  [lindex $trunk 0] connect $enable
}
global_connect
utl::info FLW 1011 "scan_en: [llength $sinks] pins on [llength $leaves] leaf, [llength $branches] branch and [llength $trunks] trunk buffers, [llength $tree_buffers] buffers removed"
