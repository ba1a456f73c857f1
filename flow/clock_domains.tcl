proc is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc single_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return NULL
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# source of a net: {port NAME}, {register INST} or {}
proc net_source { net } {
  while { $net ne "NULL" } {
    foreach port [$net getBTerms] {
      if { [$port getIoType] eq "INPUT" } {
        return [list port [$port getName]]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    if { [is_register $inst] } {
      return [list register $inst]
    }
    set input [single_input $inst]
    if { $input eq "NULL" } {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# clock port of a register
proc clock_domain { inst } {
  global domain_of_net
  set net [[$inst findITerm CLK] getNet]
  set visited {}
  set domain none
  while { $net ne "NULL" } {
    if { [info exists domain_of_net($net)] } {
      set domain $domain_of_net($net)
      break
    }
    lappend visited $net
    set ports [$net getBTerms]
    if { [llength $ports] > 0 } {
      set domain [[lindex $ports 0] getName]
      break
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set gate [$driver getInst]
    if { [string match ICG* [[$gate getMaster] getName]] } {
      set net [[$gate findITerm CLK] getNet]
    } elseif { [set input [single_input $gate]] ne "NULL" } {
      set net [$input getNet]
    } else {
      break
    }
  }
  foreach seen $visited {
    set domain_of_net($seen) $domain
  }
  return $domain
}

# a synchroniser's first stage takes a reset pin or another domain's register straight into D
proc first_stages { registers reset_ports } {
  set first {}
  foreach inst $registers {
    lassign [net_source [[$inst findITerm D] getNet]] kind source
    if { $kind eq "port" && [lsearch -exact $reset_ports $source] >= 0 } {
      dict set first $inst 1
    } elseif { $kind eq "register" && [clock_domain $source] ne [clock_domain $inst] } {
      dict set first $inst 1
    }
  }
  return $first
}

# second stage of a synchroniser
proc second_stage { inst } {
  set net [[$inst findITerm QN] getNet]
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set data_loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" } {
        lappend data_loads $iterm
      }
    }
    if { [llength $data_loads] != 1 } {
      return NULL
    }
    set next [[lindex $data_loads 0] getInst]
    if { [is_register $next] } {
      if { [[[lindex $data_loads 0] getMTerm] getName] eq "D" } {
        return $next
      }
      return NULL
    }
    if { [single_input $next] eq "NULL" } {
      return NULL
    }
    set net [output_net $next]
  }
  return NULL
}

# a bus of ports in bit order
proc bus_ports { block bus } {
  set ports {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${bus}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> bit] } {
      lappend ports [list $bit $bterm]
    }
  }
  set sorted {}
  foreach port [lsort -integer -index 0 $ports] {
    lappend sorted [lindex $port 1]
  }
  return $sorted
}
