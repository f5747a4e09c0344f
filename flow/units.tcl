# Names keep the hierarchy of the netlist, with escaped brackets.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc master_area {master} {
  set dbu [[ord::get_db] getDbuPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]
}

proc scan_twin {master_name} {
  global scan_twins
  foreach {plain twin} $scan_twins {
    if {[regexp "^${plain}_(ASAP7_75t_\\w+)\$" $master_name -> suffix]} {
      return ${twin}_$suffix
    }
  }
  return ""
}

proc scan_excluded {inst_name} {
  global scan_excluded
  foreach pattern $scan_excluded {
    if {[string match $pattern [plain_name $inst_name]]} {
      return 1
    }
  }
  return 0
}

# Unit and link of an instance, from the hierarchy kept in its name.
proc unit_key {inst_name} {
  set inst_name [plain_name $inst_name]
  if {[regexp {^g_link\[(\d+)\]\.(u_\w+)} $inst_name -> link unit]} {
    return [list $unit $link]
  }
  if {[regexp {^(u_\w+)} $inst_name -> unit]} {
    return [list $unit -1]
  }
  return [list "" -1]
}

proc sram_insts {block} {
  global sram_master
  set insts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend insts $inst
    }
  }
  return $insts
}

proc sram_of_link {block link} {
  foreach inst [sram_insts $block] {
    if {[regexp {^g_link\[(\d+)\]} [plain_name [$inst getName]] -> index] && $index == $link} {
      return $inst
    }
  }
  error "no SRAM found for link $link"
}

# Flops loaded directly by an input-module port.
proc port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match im_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_flop [[$inst getMaster] getName]]} {
        dict set registers [$inst getName] 1
      }
    }
  }
  return $registers
}

proc snap {value grid origin} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

# The twin has more pins, which swapMaster refuses, so the flop is rebuilt
# under its own name with its nets and place.
proc replace_master {block inst master} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  return $twin
}

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Clock port of a clock net, followed back through clock gates and buffers.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}
