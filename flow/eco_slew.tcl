# slew repair from the extracted parasitics, and the route of an ECO's changes, for the hold ECO
# (flow/eco_hold.tcl) and the slew passes after it (flow/eco_slew_route.tcl)

# lmx_eco_slew_pins ?limit?
#   the cell pins that drive the nets of the pins over their slew limit as the session times them
#   (with the routed database's SPEF), with limit (ps), if given, as the design's limit beside the
#   Liberty and view limits; a dict of driver name to pin; a pin that the session can't find, or
#   a net that a port drives, is printed as left, for the sign-off's electrical check to judge
proc lmx_eco_slew_pins {{limit {}}} {
  # the tighter of a design limit and a pin's own limit applies; 1e6 ps takes the design limit
  # off again (the same violators as before it was set, lmx_top/route@bf654c0)
  if {$limit ne ""} {
    set_max_transition $limit [current_design]
  }
  with_output_to_variable report { report_check_types -max_slew -violators }
  if {$limit ne ""} {
    set_max_transition 1e6 [current_design]
  }
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+) \(VIOLATED\)$} $line -> name slack]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      puts "eco slew: left $name ($slack): pin not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      puts "eco slew: left $name ($slack): no cell drives it"
      continue
    }
    dict set drivers [get_full_name $driver] $driver
  }
  return $drivers
}

# lmx_eco_slew_drivers drivers dont_use
#   swaps the cell of each driver pin (from lmx_eco_slew_pins) to a stronger drive of its own kind
#   and threshold: the smallest of at least x4, or the strongest there is, never one that dont_use
#   names; the caller releases resized cells to the legalizer and routes their nets again;
#   returns the number of cells swapped; a driver without a stronger drive is printed as left
proc lmx_eco_slew_drivers {drivers dont_use} {
  set swapped 0
  dict for {name driver} $drivers {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)x(\d+)(\w*)_ASAP7_75t_(\w+)$} $master -> kind drive suffix vt]} {
      puts "eco slew: left $name: $master has no drive in its name"
      continue
    }
    # the same kind and threshold at each drive; xp drives are barred by the flow's list
    set best {}
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        set cname [$candidate getName]
        if {![regexp "^${kind}x(\\d+)(\\w*)_ASAP7_75t_${vt}\$" $cname -> cdrive csuffix] || $cdrive <= $drive} {
          continue
        }
        set barred 0
        foreach pattern $dont_use {
          if {[string match $pattern $cname]} {
            set barred 1
          }
        }
        if {!$barred} {
          lappend best [list $cdrive $cname $candidate]
        }
      }
    }
    if {![llength $best]} {
      puts "eco slew: left $name: $master has no stronger drive"
      continue
    }
    set best [lsort -integer -index 0 $best]
    set choice [lindex $best end]
    foreach entry $best {
      if {[lindex $entry 0] >= 4} {
        set choice $entry
        break
      }
    }
    puts "eco slew: [$inst getName] $master -> [lindex $choice 1] (drives $name)"
    $inst swapMaster [lindex $choice 2]
    incr swapped
  }
  puts "eco slew: $swapped drivers swapped for pins over their slew limit with extracted parasitics"
  return $swapped
}

# lmx_eco_unroute block changed
#   takes the wires off the nets of the changed cells, of the cells beside them in their row, and
#   of the cells whose pins LMX_ECO_REROUTE_PINS names (instance/pin); returns the number of nets
proc lmx_eco_unroute {block changed} {
  set nets {}
  foreach inst $changed {
    lmx_eco_add_nets nets $inst
  }
  set rows {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && ![[$inst getMaster] isBlock] &&
        ![string match FILLER* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }
  set reach [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
  set neighbours 0
  foreach inst $changed {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$x1 >= [$box xMin] - $reach && $x0 <= [$box xMax] + $reach} {
        lmx_eco_add_nets nets $other
        incr neighbours
      }
    }
  }
  foreach name [regexp -all -inline {\S+} [expr {[info exists ::env(LMX_ECO_REROUTE_PINS)] ? $::env(LMX_ECO_REROUTE_PINS) : {}}]] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} {
      lmx_eco_add_nets nets [$iterm getInst]
    } else {
      puts "eco hold: pin $name not found"
    }
  }
  puts "eco hold: $neighbours cells beside the [llength $changed] new or changed cells"
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}
proc lmx_eco_add_nets {var inst} {
  upvar $var nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# fill and supplies again after an ECO's route
proc lmx_eco_fill {} {
  set fill_cells {}
  foreach vt {L R SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${fill}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
}
