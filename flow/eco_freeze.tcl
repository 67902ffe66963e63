# the release's routing held while the ECO's nets are routed (flow/eco_route.tcl)
#
# A held net becomes a special net whose wiring is a copy of its routed shapes: the detailed
# router never routes a special net and treats its shapes as fixed, so it routes only the free
# nets (the ECO's own and those freed after a marker) and leaves every held wire as it was. The
# routed wire itself is detached from its net meanwhile and attached again afterwards, so that
# it comes back unchanged, whatever operations it holds. An earlier form held the nets as
# FIXED wiring: the router then took 8 to 26 minutes a pass over the whole top, and its passes
# stopped clearing the last markers.

# the raw operations of a wire, to show that a held wire comes back as it was
proc lmx_eco_wire_raw {wire} {
  set raw {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

# the shapes of a routed wire: {layer x1 y1 x2 y2} for a segment, {via VIA x y} or
# {tech_via VIA x y} for a via
proc lmx_eco_wire_shapes {wire} {
  set shapes {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          lappend shapes [list tech_via [$shape getTechVia] $x $y]
        } else {
          lappend shapes [list via [$shape getVia] $x $y]
        }
      } else {
        set box [$shape getBox]
        lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# whether a wire has a shape within one of the boxes {x1 y1 x2 y2 low} (database units); a box
# with low set counts only shapes on M1 and M2 and vias whose lower layer is one of them
proc lmx_eco_shapes_near {shapes boxes} {
  foreach shape $shapes {
    if {[lindex $shape 0] in {via tech_via}} {
      lassign $shape kind via x y
      set sx1 $x; set sy1 $y; set sx2 $x; set sy2 $y
      set layer [$via getBottomLayer]
    } else {
      lassign $shape layer sx1 sy1 sx2 sy2
    }
    set level [$layer getRoutingLevel]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2 low
      if {$low && ($level < 1 || $level > 2)} continue
      if {$sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# every routed signal net but those named in free, and but those with a shape within one of the
# near boxes, is held; returns the held nets with what their release needs, and the nets that
# the near boxes freed
proc lmx_eco_hold {free near} {
  set held {}
  set freed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [lmx_eco_wire_shapes $wire]
    if {[llength $near] && [lmx_eco_shapes_near $shapes $near]} {
      lappend freed [$net getName]
      continue
    }
    set raw [lmx_eco_wire_raw $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      switch -- [lindex $shape 0] {
        via - tech_via {
          lassign $shape kind via x y
          odb::dbSBox_create $swire $via $x $y NONE
        }
        default {
          lassign $shape layer x1 y1 x2 y2
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
      }
    }
    # the router reads guides of special nets as an error (DRT-0218): they are kept aside
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    lappend held $net [list $wire $raw $guides]
  }
  return [list $held $freed]
}

# the held nets as they were: signal nets again, with their own wires and guides; returns the
# count of wires whose operations differ from before (none is expected)
proc lmx_eco_release {held} {
  set differ 0
  foreach {net saved} $held {
    lassign $saved wire raw guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    if {[$net getWire] ne "NULL"} {
      # the router gave a held net a wire of its own
      incr differ
    }
    $wire attach $net
    if {[lmx_eco_wire_raw $wire] ne $raw} {
      incr differ
    }
    # the guide list reads newest first
    foreach entry [lreverse $guides] {
      lassign $entry layer via x1 y1 x2 y2 congested term jumper
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
  }
  return $differ
}

# the release's pin access is cleared, so that the router computes every instance's access
# again: with special nets present and the release's access points kept beside the new cells'
# unset ones, the router stopped with a segmentation fault when it wrote the access points back
proc lmx_eco_clear_access {} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set k 0} {$k < 16} {incr k} {
          $mpin clearPinAccess $k
        }
      }
    }
  }
  foreach ap [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $ap
  }
}

# a net freed after a held route gets guides over the box of its pins and wire, grown by a
# margin, on each routing layer: its release guides may miss the pin access computed again
# (DRT-0218 on a test block)
proc lmx_eco_box_guides {net layers margin} {
  set tech [ord::get_db_tech]
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[$net getWire] ne "NULL"} {
    foreach shape [lmx_eco_wire_shapes [$net getWire]] {
      if {[lindex $shape 0] in {via tech_via}} {
        lappend xs [lindex $shape 2]
        lappend ys [lindex $shape 3]
      } else {
        lappend xs [lindex $shape 1] [lindex $shape 3]
        lappend ys [lindex $shape 2] [lindex $shape 4]
      }
    }
  }
  set die [[ord::get_db_block] getDieArea]
  set box [odb::new_Rect [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
  $net clearGuides
  foreach name $layers {
    set layer [$tech findLayer $name]
    if {[$layer getRoutingLevel] == 1} {
      set guide [odb::dbGuide_create $net $layer [$layer getUpperLayer] $box 0]
      $guide setIsConnectedToTerm 1
    } else {
      odb::dbGuide_create $net $layer $layer $box 0
    }
  }
}

# markers in a router's or checker's report: an empty report has none, and a report whose
# markers cannot be read stops the stage
proc lmx_eco_markers {file} {
  set input [open $file]
  set text [read $input]
  close $input
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "eco: no marker read in the router's report $file"
  }
  return $count
}

# each marker of a report as {nets box}: the nets among its sources and its box in database
# units; a marker whose sources or box cannot be read stops the stage
proc lmx_eco_marker_list {file} {
  set input [open $file]
  set text [read $input]
  close $input
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set markers {}
  set number {([-0-9.]+)}
  foreach block [lrange [regexp -all -inline -indices -line {^\s*violation type:} $text] 0 end] {
    set start [lindex $block 0]
    set end [string first "violation type:" $text [expr {[lindex $block 1] + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    set entry [string range $text $start $end]
    if {![regexp -line {^\s*srcs:(.*)$} $entry -> srcs]
        || ![regexp "bbox = \\( *$number, *$number *\\) - \\( *$number, *$number *\\)" $entry -> x1 y1 x2 y2]} {
      error "eco: a marker of $file is not understood: [string trim $entry]"
    }
    set nets {}
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {[string match net:* $src]} {
        lappend nets [string range $src 4 end]
      }
    }
    lappend markers [list $nets [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]]
  }
  if {[llength $markers] != [lmx_eco_markers $file]} {
    error "eco: [llength $markers] markers read of [lmx_eco_markers $file] in $file"
  }
  return $markers
}
