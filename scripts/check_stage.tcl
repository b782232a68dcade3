# ----------------------------------------------------------------------------
# check_stage.tcl : placed or routed layout against the gate
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set input_db     $::env(CHECK_DB)
set stage        [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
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
set block [ord::get_db_block]

# A bad case edits the layout here, ahead of every check.
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

if {$stage eq "final"} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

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

# ------------------------------------------------ routing
# A net with two pins or more and no wire is unrouted, and check_wiring
# finds opens and dead ends in the wires that are there.
if {$stage eq "final"} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set faults [check_wiring]
  verdict routed_nets [expr {[llength $unrouted] == 0 && $faults == 0}] \
    "[llength $unrouted] nets without wire [lrange $unrouted 0 4], $faults wiring faults"

  set drc_report $build_dir/reports/[expr {[info exists ::env(CHECK_EDIT)] ? "check_drc_bad" : "check_drc"}].rpt
  file delete $drc_report
  drt::check_drc -output_file $drc_report
  if {![file exists $drc_report]} {
    verdict router_drc 0 "the router's check wrote no report"
  } else {
    set file [open $drc_report r]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
    verdict router_drc [expr {$violations == 0}] "$violations violations, see $drc_report"
  }
}

# ------------------------------------------------ slack
# A listed miss covers only the figure that its row gives: a slack worse than
# the row's first "-N.N ps" is a new miss, and a row without one can't be read.
proc listed_figure {row} {
  if {[regexp {(-[0-9]+(\.[0-9]+)?) ps} $row -> figure]} {
    return $figure
  }
  return ""
}

proc slack_verdict {rule key slack} {
  set row [pending_row $key]
  if {$slack >= 0.0} {
    verdict $rule [expr {$row eq ""}] \
      [expr {$row eq "" ? "worst slack [format %.1f $slack] ps" : "met, so its pending row must go"}]
  } elseif {$row eq ""} {
    verdict $rule 0 "worst slack [format %.1f $slack] ps is not listed as pending"
  } else {
    set figure [listed_figure $row]
    if {$figure eq ""} {
      verdict $rule 0 "worst slack [format %.1f $slack] ps; its pending row gives no figure in ps"
    } else {
      # Half a tenth of a ps allows for the row's rounding to one decimal.
      verdict $rule [expr {$slack >= $figure - 0.05}] \
        "worst slack [format %.1f $slack] ps against the listed [format %.1f $figure] ps"
    }
  }
}

if {$stage eq "final"} {
  slack_verdict routed_setup routed_setup_$design [worst_slack -max]
  slack_verdict routed_hold  routed_hold_$design  [worst_slack -min]
} else {
  slack_verdict placed_slack placed_slack_$design [worst_slack -max]
}

puts "check_stage: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
