set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# The source of a net, looking back through buffers, inverters and clock
# gates: a port name, a flop instance, or empty.
proc net_source { net } {
  for { set depth 0 } { $depth < 32 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] || [string match DFF* $master] } {
      return [list flop $inst]
    }
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc clock_of { inst } {
  lassign [net_source [[$inst findITerm CLK] getNet]] kind name
  if { $kind == "port" } {
    return $name
  }
  return ""
}

# flops by clock
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend flops [clock_of $inst] $inst
  }
}
set asynchronous [expr { [info exists ::env(ASYNC_INPUTS)] ? $::env(ASYNC_INPUTS) : {} }]
set planned [lmap chain_spec $::env(SCAN_CHAINS) { lindex $chain_spec 0 }]
foreach clock [dict keys $flops] {
  if { $clock ni $planned } {
    utl::error FLW 938 "[llength [dict get $flops $clock]] flops on clock '$clock' have no planned chain"
  }
}

foreach chain_spec $::env(SCAN_CHAINS) {
  lassign $chain_spec clock bits
  if { ![dict exists $flops $clock] } {
    utl::error FLW 931 "no flops on clock $clock for scan bits $bits"
  }
  set members [dict get $flops $clock]
  set chains [llength $bits]
  if { [llength $members] > $chains * $chain_limit } {
    utl::error FLW 932 "[llength $members] flops on $clock need more than $chains chains of $chain_limit"
  }

  # A synchronizer's first stage is fed by an asynchronous input or a flop
  # of another clock and alone feeds its second stage. The pair is kept
  # together in a chain, so that no chain ends on a first stage. Held data
  # captured across the crossing has no such follower.
  set follower {}
  set followed {}
  foreach inst $members {
    lassign [net_source [[$inst findITerm D] getNet]] kind source
    set first 0
    if { $kind == "port" && $source in $asynchronous } {
      set first 1
    } elseif { $kind == "flop" && [clock_of $source] != $clock } {
      set first 1
    }
    if { !$first } {
      continue
    }
    foreach other $members {
      lassign [net_source [[$other findITerm D] getNet]] other_kind other_source
      if { $other_kind == "flop" && $other_source == $inst } {
        dict set follower [$inst getName] $other
        dict set followed [$other getName] 1
        break
      }
    }
  }

  # order by location: horizontal bands, one a chain, each walked west to east
  set units {}
  foreach inst $members {
    if { [dict exists $followed [$inst getName]] } {
      continue
    }
    set unit [list $inst]
    if { [dict exists $follower [$inst getName]] } {
      lappend unit [dict get $follower [$inst getName]]
    }
    lassign [$inst getLocation] x y
    lappend units [list $unit $x $y]
  }
  set units [lsort -integer -index 2 $units]
  set ordered {}
  set remaining [llength $members]
  set band {}
  set count 0
  foreach entry $units {
    set left [expr { $chains - [llength $ordered] }]
    if { $count > 0 && $left > 1 && $count + [llength [lindex $entry 0]] > ($remaining + $left - 1) / $left } {
      lappend ordered [concat {*}[lmap item [lsort -integer -index 1 $band] {lindex $item 0}]]
      incr remaining -$count
      set band {}
      set count 0
    }
    lappend band $entry
    incr count [llength [lindex $entry 0]]
  }
  lappend ordered [concat {*}[lmap item [lsort -integer -index 1 $band] {lindex $item 0}]]
  if { [llength $ordered] != $chains } {
    utl::error FLW 937 "$clock flops fill [llength $ordered] chains, $chains expected"
  }

  # stitch
  foreach bit $bits list $ordered {
    if { [llength $list] > $chain_limit } {
      utl::error FLW 934 "scan chain $bit would hold [llength $list] flops"
    }
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      utl::error FLW 935 "scan port bit $bit missing"
    }
    set net [$scan_in getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $net
    }
    foreach inst $list {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if { $old != "NULL" && [llength [$old getBTerms]] == 0 } {
      set loads 0
      foreach iterm [$old getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads == 0 } {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          if { [string match TIE* [[$tie getMaster] getName]] } {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old
      }
    }
    utl::info FLW 936 "scan chain $bit on $clock: [llength $list] flops"
  }
}
