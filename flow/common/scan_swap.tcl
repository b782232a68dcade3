# ----------------------------------------------------------------------------
# scan_swap.tcl : replace every plain flop by its scan twin
# ----------------------------------------------------------------------------

source $::env(SETTINGS)
set input_db $build_dir/db/pdn.odb
source $root/flow/common/open_stage.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------ scan enable
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  error "scan: the design has no port $scan_enable_port"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_term connect $enable_net
}

# ------------------------------------------------ scan input tie
# Until the chains are stitched after the first global placement, every SI
# is held low by a single tie cell. The stitch reconnects the SI pins and
# removes the cell and its net, both named scan_tie_low.
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie     [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
[$tie findITerm $tie_low_pin] connect $tie_net

# ------------------------------------------------ swap
# The scan twin keeps the instance's name and its D, CLK and QN nets.
proc scan_master {master_name} {
  global db scan_flop_map
  set base [lindex [split $master_name _] 0]
  if {![dict exists $scan_flop_map $base]} {
    return NULL
  }
  set suffix [string range $master_name [string length $base] end]
  return [$db findMaster [dict get $scan_flop_map $base]$suffix]
}

proc swap_flop {inst master} {
  global block enable_net tie_net
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group    [$inst getGroup]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $master $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  if {$status ne "NONE"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  [$flop findITerm SI] connect $tie_net
  return $flop
}

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_master [[$inst getMaster] getName]]
  if {$twin ne "NULL"} {
    swap_flop $inst $twin
    incr swapped
  }
}
global_connect

# Repair would put a buffer behind the tie for each SI: keep it off them.
$tie_net setDoNotTouch 1
$tie setDoNotTouch 1

# ------------------------------------------------ check
# Every register but the macros and the exempt ones, such as reset
# synchronizers, must now have a scan enable. Clock gates have one too.
set unscanned {}
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  set master [$inst getMaster]
  set exempt 0
  foreach pattern $scan_exempt {
    if {[string match $pattern [$inst getName]]} {
      set exempt 1
    }
  }
  if {!$exempt && ![$master isBlock] && [$master findMTerm SE] eq "NULL"} {
    lappend unscanned "[$inst getName] ([$master getName])"
  }
}
puts "scan: $swapped flops swapped"
if {[llength $unscanned] > 0} {
  error "scan: [llength $unscanned] registers have no scan twin: [lrange $unscanned 0 9]"
}

save_stage scan
