# ----------------------------------------------------------------------------
# route_damage.tcl : routed layout with a short and an open
# ----------------------------------------------------------------------------

# ------------------------------------------------ shifted flip-flop
# Two sites to the right, onto the wires of its neighbours
foreach inst [$block getInsts] {
  if {[string match *DF* [[$inst getMaster] getName]]} {
    set location [$inst getLocation]
    $inst setLocation [expr {[lindex $location 0] + 108}] [lindex $location 1]
    puts "route_damage: moved [$inst getName]"
    break
  }
}

# ------------------------------------------------ net without wire
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && [llength [$net getITerms]] >= 3} {
    odb::dbWire_destroy [$net getWire]
    puts "route_damage: removed the wire of [$net getName]"
    break
  }
}
