read_db $::env(CHECK_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir [file dirname $::env(DAMAGED_ODB)]

switch $::env(DAMAGE) {
  clock_delay {
    # eight delay cells ahead of the col_ready register's clock pin
    set flop [$block findInst {col_ready$_SDFF_PP0_}]
    if { $flop eq "NULL" } {
      error "no col_ready register"
    }
    set delay [$db findMaster HB4xp67_ASAP7_75t_L]
    set clock_pin [$flop findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$flop getLocation] x y
    for { set i 0 } { $i < 8 } { incr i } {
      set cell [odb::dbInst_create $block $delay check_delay_$i]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      set net [odb::dbNet_create $block check_delay_net_$i]
      [$cell findITerm Y] connect $net
    }
    $clock_pin connect $net
    puts "clock_delay: 8 x HB4xp67 ahead of [$flop getName]/CLK"
  }
  slvt {
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$inst isDoNotTouch] || [$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] } {
        continue
      }
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if { $twin ne "NULL" && [$inst swapMaster $twin] } {
        incr swapped
      }
    }
    puts "slvt: $swapped LVT cells swapped to SLVT"
  }
  default {
    error "unknown damage $::env(DAMAGE)"
  }
}

write_db $::env(DAMAGED_ODB)
