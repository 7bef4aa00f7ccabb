set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc place_diode {net box} {
  global diode_master diodes
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $diode_master "edge_antenna_$diodes"]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

proc signal_net {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}]
}

proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# INPUT PORTS
# The parent's wire joins each input at the pin, so the port and every gate that it drives get a
# diode joined on the lowest metal.
set port_diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || ![signal_net $net]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    place_diode $net [$bpin getBBox]
    incr port_diodes
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
      place_diode $net [$load getBBox]
      incr port_diodes
    }
  }
}

# PARTITION EDGES
set partition_diodes 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [string match $sram_pattern [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![signal_net $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      place_diode $net [$iterm getBBox]
      incr partition_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          place_diode $net [$load getBBox]
          incr partition_diodes
        }
      }
    }
  }
}

# SRAM INPUTS
# The SRAM's own wire takes up to 41% of the antenna limit, which repair_antennas does not always
# leave room for. Tied pins have their tie cell beside them, and clock pins are left to the tree.
set sram_diodes 0
foreach inst [$block getInsts] {
  if {![string match $sram_pattern [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || ![signal_net $net] || [tied_net $net]
      || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    place_diode $net [$iterm getBBox]
    incr sram_diodes
  }
}

if {$diodes} {
  puts "placed $diodes antenna diodes: $port_diodes at input ports, $partition_diodes at partition edges, $sram_diodes at SRAM inputs"
  detailed_placement
  global_connect
}
