source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl
read_sdc $::env(LMX_SDC)

# clock ports that reach only partitions get a buffer at the pin, like every other port
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength [lmap iterm $loads { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 270)}]
  set buffered [odb::dbNet_create $block ${name}_pin]
  $buffered setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] ${name}_pin_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  puts "clock port $name: buffer at the pin for [llength $loads] partition pins"
}

# partition outputs that the bond reads (LMX_BLOCK_OUTPUT_BUFFERS: buffer cell, then pin
# patterns) get a buffer at the pin: the partition drives its port from a small cell, which took
# 334 ps from core_clk to out_resync with the 19 fF of a 50 um net to the bond's first gate, and
# the top's timing repair does not buffer a net that a partition drives (lmx_top/route@d558327);
# a trial of this buffer at out_resync alone took the worst core_clk setup after the tree from
# -82.1 to -31.4 ps on that run's placement
if {[info exists ::env(LMX_BLOCK_OUTPUT_BUFFERS)]} {
  set patterns [lassign $::env(LMX_BLOCK_OUTPUT_BUFFERS) buffer_cell]
  set dbu [$block getDbUnitsPerMicron]
  set buffered 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" ||
          ![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
      # beside the pin, in the first row above the partition's top edge
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {[[$inst getBBox] yMax] / double($dbu) + 1.08}]
      insert_buffer -buffer_cell $buffer_cell -net [[$iterm getNet] getName] -location [list $x $y] \
        -buffer_name [$inst getName]_${name}_buffer
      incr buffered
    }
  }
  puts "ports: $buffered partition outputs buffered at their pins"
}

detailed_placement
check_placement -verbose
global_connect
write_db $::env(LMX_OUTPUT)
