set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc place_diode {net x y} {
  global diode_master diodes
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block $diode_master "edge_antenna_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [string match $sram_pattern [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      place_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
          set box [$load getBBox]
          place_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}

if {$diodes} {
  puts "placed $diodes antenna diodes at partition edges"
  detailed_placement
  global_connect
}
