# slew repair from the extracted parasitics, for the hold ECO (flow/eco_hold.tcl)
# lmx_eco_slew_drivers dont_use ?limit?
#   reads the pins over their slew limit as the session times them (with the routed database's
#   SPEF), with limit (ps) as the design's limit beside the Liberty and view limits if given, and
#   swaps the cell that drives each one's net to a stronger drive of its own kind and
#   threshold: the smallest of at least x4, or the strongest there is, never one that dont_use
#   names; the caller releases resized cells to the legalizer and routes their nets again
# returns the number of cells swapped; a pin that the session can't find, or a driver without a
# stronger drive, is printed as left, for the sign-off's electrical check to judge
proc lmx_eco_slew_drivers {dont_use {limit {}}} {
  set block [ord::get_db_block]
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
      # a port drives it: nothing to swap here
      puts "eco slew: $name ($slack) has no cell driver"
      continue
    }
    dict set drivers [get_full_name $driver] $driver
  }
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
