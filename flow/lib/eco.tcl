# Each signal net's pins with their instances' places, so the nets that an ECO
# round touched can be found afterwards
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend entries "[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# The router keeps a routed net's wires, so every net whose pins changed or
# moved loses them and is routed again
proc eco_release_nets {before} {
  set block [ord::get_db_block]
  set released 0
  dict for {name entries} [eco_net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} {
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr released
  }
  puts "flow: eco nets_rerouted $released"
  return $released
}
