# the release's routing as FIXED wiring while the ECO's nets are routed: the detailed router
# takes a net whose wire begins with a FIXED path as fixed and never rips it up, so that only the
# ECO's nets are routed and the release's nets keep their wires; each wire is decoded and encoded
# again with the same paths, points, vias, patches and terminals and only the paths' wire type
# changed, and a wire with an operation outside that set is left as it is and counted

# the operations of a wire, or an empty list for a wire that this procedure does not rewrite
proc lmx_eco_wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  set points 0
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {
        lappend ops [list path [$decoder getLayer]]
        set points 0
      }
      4 {
        if {$points > 0 && [$decoder getProperty] != 0} {
          return {}
        }
        lappend ops [list point {*}[$decoder getPoint]]
        incr points
      }
      5 {
        if {$points > 0 && [$decoder getProperty] != 0} {
          return {}
        }
        lappend ops [list point_ext {*}[$decoder getPoint_ext]]
        incr points
      }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        # the patch's four offsets follow the operation in the wire's data
        set at [$decoder getJunctionId]
        lappend ops [list rect [$wire getData $at] [$wire getData [expr {$at + 1}]] \
          [$wire getData [expr {$at + 2}]] [$wire getData [expr {$at + 3}]]]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      12 { return $ops }
      default { return {} }
    }
  }
}

# the raw operations of a wire, to compare an encoding with its source
proc lmx_eco_wire_raw {wire} {
  set raw {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend raw [$wire getOpcode $i] [$wire getData $i]
  }
  return $raw
}

proc lmx_eco_wire_encode {wire ops type} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    set args [lrange $op 1 end]
    switch -- [lindex $op 0] {
      path { $encoder newPath [lindex $args 0] $type }
      point { $encoder addPoint {*}$args }
      point_ext { $encoder addPoint {*}$args }
      via { $encoder addVia {*}$args }
      tech_via { $encoder addTechVia {*}$args }
      rect { $encoder addRect {*}$args }
      iterm { $encoder addITerm {*}$args }
      bterm { $encoder addBTerm {*}$args }
    }
  }
  $encoder end
}

# every routed signal net of the block but those named in keep becomes FIXED; the nets that it
# made FIXED are returned, with their raw operations as they were
proc lmx_eco_freeze {keep} {
  set frozen {}
  set left 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set ops [lmx_eco_wire_ops $wire]
    if {![llength $ops]} {
      incr left
      continue
    }
    set raw [lmx_eco_wire_raw $wire]
    lmx_eco_wire_encode $wire $ops FIXED
    lappend frozen $net $raw
  }
  return [list $frozen $left]
}

# the frozen nets ROUTED again; each wire must come back to its raw operations exactly, and the
# count of those that do not is returned
proc lmx_eco_thaw {frozen} {
  set differ 0
  foreach {net raw} $frozen {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr differ
      continue
    }
    lmx_eco_wire_encode $wire [lmx_eco_wire_ops $wire] ROUTED
    if {[lmx_eco_wire_raw $wire] ne $raw} {
      incr differ
    }
  }
  return $differ
}

# markers in a detailed route's report: an empty report has none, and a report whose markers
# cannot be read stops the stage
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

# the ECO's detailed route: first with every release net that the ECO did not unroute held
# FIXED, then with every net ROUTED again; markers left by the first (where only a release net's
# move can clear them) go to a second route in which every net is free. The held route stops
# after its fifth pass (passes 0 to 4): on the rebuild's change database the held passes left
# 928, 262, 195, 66, 30, 44 and 25 markers, and the eighth pass had run 20 minutes without an
# end when it was stopped, since the markers that need a release net to move stay
proc lmx_eco_route {drc_report} {
  lassign [lmx_eco_freeze {}] frozen left
  note "[expr {[llength $frozen] / 2}] release nets held FIXED for the route, $left left free (wire operations that the rewrite does not cover)"
  detailed_route -output_drc $drc_report -droute_end_iter 4 -verbose 1
  set differ [lmx_eco_thaw $frozen]
  set markers [lmx_eco_markers $drc_report]
  # a held net that differs is counted, not stopped on: sign-off's frozen figures count every
  # release net whose wire changed
  note "route with the release nets held: $markers markers; $differ held nets differ after it"
  if {$markers > 0} {
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    note "route with every net free: [lmx_eco_markers $drc_report] markers"
  }
}
