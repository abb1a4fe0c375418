# Take the tree's non-default rules off before global routing. With them,
# the router spent a full round of 30 iterations on each clock net whose
# rule it dropped, although the overflow without them is small.
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
  }
}
