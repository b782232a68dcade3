# ----------------------------------------------------------------------------
# swap_list.tcl : apply a list of cell swaps that the timing tool wrote
# ----------------------------------------------------------------------------
# Each row of the list is {instance from to}, tab-separated, with # before a
# comment. A row whose instance the layout lacks, or holds as another cell,
# stops the stage. Returns the names of the swapped instances.

proc apply_swap_list {file_name stage} {
  set block [ord::get_db_block]
  set list_file [open $file_name r]
  set names {}
  foreach line [split [read $list_file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line \t] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      close $list_file
      error "$stage: the swap list names $name as $from, which the layout does not hold"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      close $list_file
      error "$stage: $name could not take $to"
    }
    lappend names $name
  }
  close $list_file
  return $names
}

# Resizes the cells of a list on a routed layout: every other cell is locked
# while the resized cells are legalised, and the nets on their pins are
# routed again. Returns the number of cells resized.
proc resize_cells {file_name stage drc_report} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  set resized [apply_swap_list $file_name $stage]
  set touched {}
  foreach name $resized {
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $resized]} {
    detailed_placement
    check_placement -verbose
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[llength $resized]} {
    detailed_route -output_drc $drc_report
  }
  return [llength $resized]
}
