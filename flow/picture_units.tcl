source flow/libraries.tcl
read_db $::env(LMX_INPUT)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# units, with their highlight group and legend colour
# the gui fills a highlight at 100 of 255 over black, so the legend uses the same dimmed colour
# and the make target stretches the levels of the saved image; the cells take the colours with
# channels of 0 or 255 only, which keep their hue where the stretch clips overlapping cells
set units {
  crossbar        4 #640000 "crossbar"
  buffers         2 #006464 "elastic buffers"
  maps            1 #646400 "maps"
  bond            3 #640064 "bond"
  regfile         0 #006400 "register file"
  passthru        7 #000064 "pass-through"
  sram           13 #371B07 "SRAM"
  partition      14 #1D0033 "partition"
}

# unit of a cell from its hierarchical name
proc name_unit {inst} {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    return sram
  }
  switch -glob -- [$inst getName] {
    u_rxpart? { return partition }
    u_map_* { return maps }
    u_bond.* { return bond }
    u_regfile.* - u_*_toggle.* { return regfile }
    u_passthru.* { return passthru }
    u_ebuf_* - u_tx_out.* - u_tx_config.* - g_lane* { return buffers }
  }
  return ""
}

# cells by name, and unnamed logic and repeaters
set unit [dict create]
set candidates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} continue
  set name_unit [name_unit $inst]
  if {$name_unit ne ""} {
    dict set unit $inst $name_unit
  } elseif {[regexp {^(_[0-9]+_|wire|hold|rebuffer|split|load_slew|input|output)} [$inst getName]]} {
    dict set candidates $inst 1
  }
}

# signal nets of a cell's pins in one direction
# reset, scan enable and test mode trees are left out by their fanout, so that a buffer of them
# does not take the unit of whichever register it meets first
proc pin_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne $direction} continue
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
    lappend nets $net
  }
  return $nets
}

# spread units through logic and repeaters, a level of cells a pass
proc spread {queue direction} {
  set other [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
  while {[llength $queue] > 0} {
    set next {}
    foreach item $queue {
      lassign $item inst inst_unit
      foreach net [pin_nets $inst $direction] {
        foreach iterm [$net getITerms] {
          set cell [$iterm getInst]
          if {[$iterm getIoType] eq $other && [dict exists $::candidates $cell] && ![dict exists $::logic $cell]} {
            dict set ::logic $cell $inst_unit
            lappend next [list $cell $inst_unit]
          }
        }
      }
    }
    set queue $next
  }
}

# logic takes the unit of the registers it feeds
# the crossbar has no registers of its own and ends at the write data registers of the buffers
set logic [dict create]
set queue {}
dict for {inst name_unit} $unit {
  if {[string match u_ebuf_write.sram_write_data* [$inst getName]]} {
    lappend queue [list $inst crossbar]
  } elseif {$name_unit eq "sram"} {
    lappend queue [list $inst buffers]
  } elseif {$name_unit ne "partition"} {
    lappend queue [list $inst $name_unit]
  }
}
spread $queue INPUT

# the rest takes the unit of the register that drives it
set queue {}
dict for {inst name_unit} $unit {
  if {$name_unit eq "sram"} {
    lappend queue [list $inst buffers]
  } elseif {$name_unit ne "partition"} {
    lappend queue [list $inst $name_unit]
  }
}
spread $queue OUTPUT
set unit [dict merge $unit $logic]

# highlight
dict for {inst inst_unit} $unit {
  gui::highlight_inst [$inst getName] [dict get $units $inst_unit]
}
puts "[dict size $logic] of [dict size $candidates] unnamed cells placed in a unit"

# partition names
dict for {inst inst_unit} $unit {
  if {$inst_unit eq "partition"} {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y [$inst getName] center #646464 11
  }
}

# legend under the die, in two rows of four
set legend_height [expr {$die_height * 0.16}]
set index 0
foreach {key group colour text} $units {
  set x [expr {$die_width * [lindex {0.02 0.26 0.53 0.76} [expr {$index % 4}]]}]
  set y [expr {-$legend_height * (0.3 + 0.45 * ($index / 4))}]
  gui::add_label $x $y "\u25a0" "left center" $colour 12
  gui::add_label [expr {$x + $die_width * 0.035}] $y $text "left center" #646464 12
  incr index
}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
set area [list 0 [expr {-$legend_height}] $die_width $die_height]
save_image -area $area -width $::env(LMX_IMAGE_WIDTH) $::env(LMX_IMAGE)
exit
