proc microns { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

# macros in lane order
proc lane_macros { block } {
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "fakeram_256x128" } {
      continue
    }
    if { ![regexp {g_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane] } {
      error "cannot read the lane of macro [$inst getName]"
    }
    lappend macros [list $lane $inst]
  }
  set sorted {}
  foreach macro [lsort -integer -index 0 $macros] {
    lappend sorted [lindex $macro 1]
  }
  return $sorted
}

# lane channels as {x0 y0 x1 y1 lanes}, over the macro height
proc lane_channels { block } {
  set macros [lane_macros $block]
  set lanes [llength $macros]
  set core_x1 [microns $block [[$block getCoreArea] xMax]]
  set channels {}
  for { set l 0 } { $l < $lanes } { incr l 2 } {
    set west [[lindex $macros $l] getBBox]
    if { $l + 1 < $lanes } {
      set east [microns $block [[[lindex $macros [expr { $l + 1 }]] getBBox] xMin]]
      set members [list $l [expr { $l + 1 }]]
    } else {
      set east $core_x1
      set members [list $l]
    }
    lappend channels [list [microns $block [$west xMax]] [microns $block [$west yMin]] \
      $east [microns $block [$west yMax]] $members]
  }
  return $channels
}
