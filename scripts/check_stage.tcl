# ----------------------------------------------------------------------------
# check_stage.tcl : placed layout against the integration gate
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set input_db     $::env(CHECK_DB)
set pending_file $root/signoff/pending
set failures     0
set passes       0

proc verdict {rule ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS  $rule: $detail"
  } else {
    incr failures
    puts "FAIL  $rule: $detail"
  }
}

# An open item of the project's own checks is listed under a key without a
# colon, as <rule>_<design>.
proc pending_row {key} {
  global pending_file
  if {![file exists $pending_file]} {
    return ""
  }
  set file [open $pending_file r]
  set rows [split [read $file] "\n"]
  close $file
  foreach row $rows {
    if {[lindex $row 0] eq $key} {
      return $row
    }
  }
  return ""
}

source $root/flow/common/open_stage.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# ------------------------------------------------ placement and macros
set legal [expr {[catch {check_placement -verbose} message] == 0}]
verdict legal_placement $legal [expr {$legal ? "check_placement is clean" : $message}]

set die     [$block getDieArea]
set outside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend outside [$inst getName]
    }
  }
}
verdict macros [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "not fixed inside the die: $outside" : "every macro fixed inside the die"}]

# ------------------------------------------------ supplies
foreach net {VDD VSS} {
  set connected [expr {[catch {check_power_grid -net $net} message] == 0}]
  verdict supply_$net $connected [expr {$connected ? "check_power_grid is clean" : $message}]
}

# ------------------------------------------------ setup slack
set wns [worst_slack -max]
set row [pending_row placed_slack_$design]
if {$wns >= 0.0} {
  verdict placed_slack [expr {$row eq ""}] \
    [expr {$row eq "" ? "worst slack [format %.1f $wns] ps" : "met, so its pending row must go"}]
} else {
  verdict placed_slack [expr {$row ne ""}] \
    "worst slack [format %.1f $wns] ps [expr {$row eq "" ? "is not listed as pending" : "is listed as pending"}]"
}

puts "check_stage: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
