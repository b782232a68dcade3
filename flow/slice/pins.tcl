# ----------------------------------------------------------------------------
# pins.tcl : slice pins on the spine edge, grouped by interface
# ----------------------------------------------------------------------------

# Each pin is given at the die edge and pulled inside it by half its length,
# which the placer notes for every pin.
suppress_message PPL 70

# ------------------------------------------------ groups
# Groups run from south to north. The test pins and the acknowledge and
# memory-request queues take the south half, the response, request and put
# inputs the north half, and the clock stands alone at mid-height.
set south_groups {
  test        {scan_en test_mode scan_in* scan_out*}
  acknowledge {ack_valid ack_data* ack_credit}
  memory      {mreq_valid mreq_data* mreq_credit}
  reset       {rst_n}
}
set north_groups {
  response    {rsp_valid rsp_data* rsp_credit}
  request     {req_valid req_data* req_credit}
  put_fence   {put_valid put_addr* put_done gen_switch flush gen_threshold*}
}

# ------------------------------------------------ ports of each group
set unplaced [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set unplaced [$bterm getName] 1
  }
}
dict unset unplaced $clock_port

proc group_ports {patterns} {
  upvar unplaced unplaced
  set ports {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lsearch -all -inline -glob [dict keys $unplaced] $pattern]]
    foreach port $matched {
      dict unset unplaced $port
    }
    lappend ports {*}$matched
  }
  return $ports
}

set south_ports {}
foreach {name patterns} $south_groups {
  lappend south_ports $name [group_ports $patterns]
}
set north_ports {}
foreach {name patterns} $north_groups {
  lappend north_ports $name [group_ports $patterns]
}
if {[dict size $unplaced] > 0} {
  error "pins: ports in no group: [dict keys $unplaced]"
}

# ------------------------------------------------ tracks
proc track_ys {layer_name} {
  global block
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  return [[$block findTrackGrid $layer] getGridY]
}
set tracks [dict create]
foreach layer $pin_layers {
  dict set tracks $layer [track_ys $layer]
}
dict set tracks $clock_pin_layer [track_ys $clock_pin_layer]

proc nearest_track {layer y} {
  global tracks dbu
  set target [expr {round($y * $dbu)}]
  set best   [lindex [dict get $tracks $layer] 0]
  foreach track [dict get $tracks $layer] {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / $dbu}]
}

# ------------------------------------------------ placement along the edge
# Each half is divided among its groups in proportion to their pins, with a
# gap between groups. Neighbouring pins alternate between the pin layers.
proc place_half {groups y_start y_end} {
  global pin_layers pin_group_gap die_width
  set count 0
  foreach {name ports} $groups {
    incr count [llength $ports]
  }
  set gaps [expr {[llength $groups] / 2 - 1}]
  set step [expr {($y_end - $y_start - $gaps * $pin_group_gap) / $count}]
  set y $y_start
  foreach {name ports} $groups {
    set index 0
    foreach port $ports {
      set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
      set pin_y [nearest_track $layer [expr {$y + ($index + 0.5) * $step}]]
      place_pin -pin_name $port -layer $layer -location [list $die_width $pin_y] \
        -force_to_die_boundary
      incr index
    }
    set y [expr {$y + [llength $ports] * $step + $pin_group_gap}]
  }
}

set die_mid [expr {$die_height / 2.0}]
place_half $south_ports $pin_corner_space [expr {$die_mid - $pin_group_gap}]
place_half $north_ports [expr {$die_mid + $pin_group_gap}] [expr {$die_height - $pin_corner_space}]
place_pin -pin_name $clock_port -layer $clock_pin_layer \
  -location [list $die_width [nearest_track $clock_pin_layer $die_mid]] -force_to_die_boundary
