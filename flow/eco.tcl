source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl
read_spef $::env(LMX_SPEF)

# constraints after the parasitics, so that the port budgets count from the extracted tree
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# threshold swaps only, since the cells of one footprint share their layout and the routing stays
set_dont_use $::env(LMX_PLACE_DONT_USE)

# an instance of the database by its timing name, whose brackets the database keeps escaped; the
# lookups below missed every register of a bus without it
proc db_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# clock gates in SLVT
# synthesis maps the gates in RVT, whose enable setup at SS is about 60 ps; the SLVT gate needs
# about 35, which the enables from the pop input need
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+)_ASAP7_75t_R$} $name -> size]} {
    $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "eco: $swapped clock gates in SLVT"

# remaining setup misses: the cells of each failing path in SLVT, a few rounds
# repair_timing stops with a segmentation fault in the global router's callbacks on a routed
# database read without its route, so the swaps are made here
for {set round 1} {$round <= 4} {incr round} {
  set names {}
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set separator [string last / $pin_name]
      if {$separator > 0} {
        dict set names [string range $pin_name 0 [expr {$separator - 1}]] 1
      }
    }
  }
  set swaps 0
  foreach name [dict keys $names] {
    set inst [db_inst $name]
    if {$inst eq "NULL" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
      continue
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      incr swaps
    }
  }
  puts "eco: round $round, [dict size $names] cells on failing paths, $swaps in SLVT"
  if {$swaps == 0} {
    break
  }
}

# remaining setup misses at output ports: the launching registers' clock buffers in SLVT, up to
# the clock gate or the root, so that the registers launch earlier; each swap is kept only if
# the worst setup and hold slack of the design stay as they were or better
# (the partition's out_data outputs leave 150 ps from the edge, and every data cell on them was
# already SLVT after the rounds above)
proc worst_slacks {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}
set clock_buffers {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
  if {![get_property [get_property $path endpoint] is_port]} {
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set inst [db_inst [string range $start 0 [expr {[string last / $start] - 1}]]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![regexp {^BUF.*_ASAP7_75t_L$} [[$buffer getMaster] getName]]} {
      break
    }
    dict set clock_buffers [$buffer getName] 1
    set net [[$buffer findITerm A] getNet]
  }
}
set kept 0
foreach name [dict keys $clock_buffers] {
  set inst [$block findInst $name]
  set old [$inst getMaster]
  lassign [worst_slacks] setup_before hold_before
  regexp {^(.*_ASAP7_75t_)L$} [$old getName] -> stem
  $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
  lassign [worst_slacks] setup_after hold_after
  if {$setup_after < $setup_before || ($hold_after < $hold_before && $hold_after < 0.0)} {
    $inst swapMaster $old
  } else {
    incr kept
  }
}
puts "eco: [dict size $clock_buffers] clock buffers ahead of failing outputs, $kept in SLVT"

# remaining hold misses: the last gate ahead of each failing endpoint in RVT
set names {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
  set gate ""
  foreach point [lrange [get_property $path points] 1 end-1] {
    set pin_name [get_full_name [get_property $point pin]]
    set separator [string last / $pin_name]
    if {$separator > 0} {
      set gate [string range $pin_name 0 [expr {$separator - 1}]]
    }
  }
  if {$gate ne ""} {
    dict set names $gate 1
  }
}
set swaps 0
foreach name [dict keys $names] {
  set inst [db_inst $name]
  if {$inst eq "NULL" || [$inst findITerm CLK] ne "NULL" ||
      ![regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${stem}R]
  incr swaps
}
puts "eco: [dict size $names] gates ahead of hold misses, $swaps in RVT"

# reports
report_design_area
write_db $::env(LMX_OUTPUT)
source flow/timing_report.tcl
