# picture of the ECO top: every cell dimmed, the ECO's own cells (the scope that its stage wrote,
# and the repair's delay cells) highlighted, and the area that holds them outlined
# LMX_INPUT: the ECO's final database, LMX_ECO_SCOPE: its scope list, LMX_IMAGE, LMX_IMAGE_WIDTH
source flow/libraries.tcl
read_db $::env(LMX_INPUT)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

set names {}
set input [open $::env(LMX_ECO_SCOPE)]
foreach line [split [read $input] "\n"] {
  if {[regexp {^cell (\S+)$} $line -> name]} {
    lappend names $name
  } elseif {$line ne "" && ![string match "net *" $line]} {
    error "picture_eco: unread line in $::env(LMX_ECO_SCOPE): $line"
  }
}
close $input
foreach inst [$block getInsts] {
  if {[string match eco_hold_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  error "picture_eco: no ECO cell in $::env(LMX_ECO_SCOPE)"
}

set missing 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "picture_eco: $name is not in the database"
    incr missing
    continue
  }
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  # a ring around each cell, since a cell is under a pixel at this scale
  gui::add_label $x $y "\u25cb" center #ff3030 10
}
if {$missing} {
  error "picture_eco: $missing ECO cells not found"
}
puts "[llength $names] ECO cells marked"

# partition names
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_rxpart* [$inst getName]]} {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y [$inst getName] center #646464 11
  }
}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
save_image -area [list 0 0 $die_width $die_height] -width $::env(LMX_IMAGE_WIDTH) $::env(LMX_IMAGE)
exit
