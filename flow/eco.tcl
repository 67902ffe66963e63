source flow/libraries.tcl
read_db $::env(LMX_INPUT)
source $platform/setRC.tcl
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LMX_SPEF)

# threshold swaps only, since the cells of one footprint share their layout and the routing stays
set_dont_use $::env(LMX_PLACE_DONT_USE)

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

# remaining setup misses by threshold swaps
repair_timing -setup -sequence "vt_swap" -skip_last_gasp

# reports
report_design_area
write_db $::env(LMX_OUTPUT)
source flow/timing_report.tcl
