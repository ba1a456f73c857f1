read_db $::env(CHECK_ODB)
source $::env(DESIGN_DIR)/lanes.tcl

set block [ord::get_db_block]
file mkdir $::env(DAMAGED_DIR)

# one damage a run
switch $::env(DAMAGE) {
  moved_pin {
    set die [$block getDieArea]
    place_pin -pin_name {col_data[0]} -layer M5 \
      -location [list [microns $block [expr { [$die xMax] - 2000 }]] [microns $block [$die yMax]]] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
  flipped_macro {
    set macro [lindex [lane_macros $block] 0]
    $macro setPlacementStatus PLACED
    $macro setOrient R0
    $macro setPlacementStatus FIRM
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}

write_db $::env(DAMAGED_DIR)/$::env(DAMAGE).odb
