source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl

# timing view of one corner
# the views are taken from the routed database with its extracted SPEF: views from global route
# let the top start early, but their estimated clock latency differs from the routed block's,
# and a top balanced to them misses hold on the final views
# the session holds this corner alone, and the SDC is read without its driving cells, which
# write_timing_model would otherwise count into every arc
# the SPEF is read again after the SDC, whose loads are timed wrongly until then
set ::env(LMX_TIMING_VIEW) 1
set ::clock_tree_built 1
read_spef $::env(LMX_SPEF)
read_sdc $::env(LMX_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LMX_SPEF)
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(LMX_OUTPUT_LIB)

# write_timing_model leaves the SDC's derates out of the input constraints, and times each input
# from an ideal edge, into scalar constraints: pop's setup read 157.5 ps in the view and 177.2 ps
# with the derates, and its hold 61.5 against 75.0 ps, at SS (lmx_rxpart/route@b85595c); flat
# timing then missed the top's out_resync to pop path by 18.4 ps, which the views passed by
# 20.4 ps, and the top delivered pop with 64 ps of slew (lmx_top/route@b85595c)
# so each input's setup and hold become tables over the slew at the pin (LMX_VIEW_INPUT_SLEWS,
# ps), each point the view's value moved by the worst slack's change between this session as
# written (no derates, ideal edge) and one with the derates and that slew at every input; the
# top applies its own derates to the view's output arcs, as it does to any cell
set view_slews $::env(LMX_VIEW_INPUT_SLEWS)
set file [open $::env(LMX_OUTPUT_LIB)]
set text [read $file]
close $file
# each input's block in the view
proc view_block {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "no pin $name in the view"
  }
  return [list $start [string first "\n    \}" $text $start]]
}
# every input is timed from its arcs' clock with no delay, so that the slack's change is the
# block's own: the SDC's budgets count from the clock's mean arrival at the registers, which
# the derates would move too
set view_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[[[ord::get_db_block] findBTerm $name] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend view_inputs $port
  lassign [view_block $text $name] start end
  if {[regexp {related_pin : "(\w+)";} [string range $text $start $end] -> clock]} {
    set_input_delay 0.0 -clock [get_clocks $clock] $port
  }
}
# worst slack from each input, for a rising and a falling start, to a register
proc view_input_slacks {inputs side} {
  set slacks {}
  foreach port $inputs {
    foreach rf {rise fall} {
      set path [lindex [find_timing_paths -path_delay $side -${rf}_from $port] 0]
      if {$path eq "" || [get_property [get_property $path endpoint] is_port]} {
        continue
      }
      dict set slacks [get_full_name $port] $rf [get_property $path slack]
    }
  }
  return $slacks
}
set derated {}
foreach slew $view_slews {
  set_input_transition $slew $view_inputs
  dict set derated setup_rising $slew [view_input_slacks $view_inputs max]
  dict set derated hold_rising $slew [view_input_slacks $view_inputs min]
}
set_input_transition 0.0 $view_inputs
foreach side {-early -late} {
  set_timing_derate $side -cell_delay 1.0
  set_timing_derate $side -net_delay 1.0
}
set plain [dict create setup_rising [view_input_slacks $view_inputs max] hold_rising [view_input_slacks $view_inputs min]]

# the constraint of one arc of a pin's block as a table over the pin's slew; returns the new block
proc view_table {block type rf name} {
  upvar plain plain derated derated view_slews view_slews
  set at [string first "timing_type : $type;" $block]
  if {$at < 0 || ![dict exists $plain $type $name $rf]} {
    return [list $block {}]
  }
  set pattern [format {%s_constraint\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);\s*\}} $rf]
  if {![regexp -start $at -indices $pattern $block whole value]} {
    error "no scalar $rf constraint in the $type arc of $name"
  }
  set scalar [string range $block {*}$value]
  set values {}
  set deltas {}
  foreach slew $view_slews {
    if {![dict exists $derated $type $slew $name $rf]} {
      error "no derated $type path from $name ($rf) at $slew ps"
    }
    set delta [expr {[dict get $plain $type $name $rf] - [dict get $derated $type $slew $name $rf]}]
    lappend values [format %.5f [expr {$scalar + $delta}]]
    lappend deltas $delta
  }
  set table [format "%s_constraint(lmx_input_slew) \{\n          index_1(\"%s\");\n          values(\"%s\");\n        \}" \
    $rf [join $view_slews ", "] [join $values ", "]]
  return [list [string replace $block {*}$whole $table] $deltas]
}
# LMX_VIEW_INPUT_LIMIT (ps) is the slew limit of each data input: the top's pop net reached its pin
# with 209 ps of slew after a 69 ps wire, where the tables add about 40 ps of setup over a sharp
# edge, and the top's repair, which keeps slew within the cells' 320 ps, left it
# (lmx_top/cts@eda113d)
set view_limit $::env(LMX_VIEW_INPUT_LIMIT)
set tables 0
set first_deltas {}
foreach port $view_inputs {
  set name [get_full_name $port]
  lassign [view_block $text $name] start end
  set block [string range $text $start $end]
  set block [regsub {direction : input;} $block "direction : input;\n      max_transition : $view_limit;"]
  foreach type {setup_rising hold_rising} {
    foreach rf {rise fall} {
      lassign [view_table $block $type $rf $name] block deltas
      if {[llength $deltas]} {
        incr tables
        lappend first_deltas [list [lindex $deltas 0] [lindex $deltas end] "$name $type $rf"]
      }
    }
  }
  set text [string replace $text $start $end $block]
}
set template [format "  lu_table_template(lmx_input_slew) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"%s\");\n  \}\n" [join $view_slews ", "]]
set at [string first "  lu_table_template(" $text]
if {$at < 0} {
  error "no table template in the view"
}
set text "[string range $text 0 [expr {$at - 1}]]$template[string range $text $at end]"
set widest [lindex [lsort -real -decreasing -index 0 $first_deltas] 0]
puts "view: slew limit $view_limit ps at [llength $view_inputs] inputs"
puts [format "view: %d input constraints as tables over %s ps of slew; derates alone moved them by %.1f to %.1f ps (widest %s), the slowest slew by up to %.1f ps" \
  $tables [join $view_slews ", "] [tcl::mathfunc::min {*}[lmap d $first_deltas {lindex $d 0}]] [lindex $widest 0] [lindex $widest 2] \
  [tcl::mathfunc::max {*}[lmap d $first_deltas {lindex $d 1}]]]
set file [open $::env(LMX_OUTPUT_LIB) w]
puts -nonewline $file $text
close $file

# the view's setup and hold constraints are scalars, whatever the input slew, and it sets no slew
# limit, so the top neither saw nor repaired 1,070 ps of slew at partition 3's PRBS lane select
# pins (flat timing of lmx_top/route@d26f4ec); the view takes the cells' own limit of 320 ps as
# its default, which the top's repair_design then keeps at the pins
set file [open $::env(LMX_OUTPUT_LIB)]
set text [read $file]
close $file
if {![regsub {(\n\s*time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition : 320;" text]} {
  error "no time_unit of 1ps in [file tail $::env(LMX_OUTPUT_LIB)]"
}
set file [open $::env(LMX_OUTPUT_LIB) w]
puts -nonewline $file $text
close $file

# physical view
if {[info exists ::env(LMX_OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LMX_OUTPUT_LEF)
}
