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

detailed_placement
check_placement -verbose
global_connect
write_db $::env(LMX_OUTPUT)
