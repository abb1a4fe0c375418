# scan_replace crashes on ASAP7, so flops are swapped here on the database
set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
if { $scan_port == "NULL" || [$scan_port getNet] == "NULL" } {
  utl::error FLW 911 "scan_en port missing or unconnected"
}
set scan_enable [$scan_port getNet]

# flops
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> drive vt] } {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $twin == "NULL" } {
    utl::error FLW 912 "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set origin [$inst getOrigin]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  if { $status != "NONE" } {
    $inst setOrigin {*}$origin
    $inst setPlacementStatus $status
  }
  incr swapped
}

# clock gates
set gates 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if { $old == $scan_enable } {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr gates
  if { $old != "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
    set tie [[lindex [$old getITerms] 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old
  }
}

utl::info FLW 913 "scan swap: $swapped flops, $gates clock gates joined to scan_en"
