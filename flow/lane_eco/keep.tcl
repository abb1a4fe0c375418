# What an ECO must leave as it was: outline, pins, macros, the supply
# grid and the scan chains, written as text so that two databases can be
# compared with diff.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_KEEP_ODB)
set block [ord::get_db_block]
set stream [open $::env(ECO_KEEP_FILE) w]

# Only for the check's own test: one macro is moved by a database unit.
if { [env_var_exists_and_non_empty ECO_KEEP_DAMAGE] } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr { $x + 1 }] $y
      $inst setPlacementStatus FIRM
      break
    }
  }
}

proc box_text { box } {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# outline
puts $stream "die [box_text [$block getDieArea]]"
puts $stream "core [box_text [$block getCoreArea]]"

# pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream "pin [$bterm getName] [[$box getTechLayer] getName] [box_text $box] [$bpin getPlacementStatus]"
    }
  }
}

# macros
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    puts $stream "macro [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
}

# supply grid
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  set wires [llength [$net getSWires]]
  set boxes 0
  foreach swire [$net getSWires] {
    incr boxes [llength [$swire getWires]]
  }
  puts $stream "special [$net getName] $wires wires $boxes shapes"
}

# Scan chains, from each scan input through buffers and inverters to the
# next scan input pin or scan output.
proc scan_successors { net } {
  set found {}
  set nets [list $net]
  set seen {}
  while { $nets != {} } {
    set nets [lassign $nets current]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" } {
        lappend found [$inst getName]
      } elseif { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained {}
foreach bterm [lsort -dictionary [lmap item [$block getBTerms] { $item getName }]] {
  if { ![string match scan_in* $bterm] } {
    continue
  }
  set members {}
  set net [[$block findBTerm $bterm] getNet]
  while { 1 } {
    set next [scan_successors $net]
    if { [llength $next] != 1 } {
      lappend members "branch([join $next ,])"
      break
    }
    set next [lindex $next 0]
    if { [string match scan_out* $next] } {
      lappend members $next
      break
    }
    if { [dict exists $chained $next] } {
      lappend members "loop($next)"
      break
    }
    dict set chained $next 1
    lappend members $next
    set net [[[$block findInst $next] findITerm QN] getNet]
  }
  puts $stream "chain $bterm [llength $members]: [join $members { }]"
}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] != "NULL" && ![dict exists $chained [$inst getName]] } {
    puts $stream "unchained [$inst getName]"
  }
}
close $stream
