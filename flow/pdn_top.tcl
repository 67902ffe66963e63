source flow/libraries.tcl
read_db $::env(LMX_INPUT)

# supplies, partitions and SRAMs included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 between the partitions, M7 across everything
# pdngen's default via arrays between M6 and M7 break the V6 spacing rule, so those cuts take an
# explicit pitch, in the macro grid too
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# partitions: their M6 supply straps joined from M7
set partitions [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "lmx_rxpart" ? [$inst getName] : [continue]}
}]
define_pdn_grid -macro -name partitions -instances $partitions -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs: M5 straps of their own cross their M4 supply pins, under the core grid's M6 straps
# the core grid's 5.4 um M5 pitch left one strap of each supply across an 8.4 um wide SRAM, and
# sign-off read 2.97% of static drop there (lmx_top/route@d26f4ec, against 1.5%); the SRAM grid
# puts a pair on M5 every 1.08 um, joined to the core grid's M6 straps, which run on across the
# SRAM row to the M7 straps; M6 straps of the SRAM grid's own ended at the SRAM's edge, and six
# SRAMs that no M7 strap crossed were left apart from the grid (lmx_top/route@11ab7cf)
define_pdn_grid -macro -name srams -cells fakeregfile_64x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# every supply shape, the SRAMs' and partitions' pins among them, must reach the grid
source $platform/setRC.tcl
foreach net {VDD VSS} {
  if {[check_power_grid -net $net] != 1} {
    error "the $net grid is not in one piece (PSM-0038 above names the loose shapes)"
  }
}

# pass-through output pins at the channel's mouth, on free tracks of M3 and M5
# the floorplan spread them over M5 and M7 at the M5 pitch; a pin under a supply strap of its
# own layer had no way out (the detailed router stopped on two such M7 pins), so they move here,
# once the straps exist, to tracks that keep clear of every strap on the pin's layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left_box [[$block findInst u_rxpart2] getBBox]
set right_box [[$block findInst u_rxpart3] getBBox]
set from [expr {double([$left_box xMax]) / $dbu + 1.0}]
set to [expr {double([$right_box xMin]) / $dbu - 1.0}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      dict lappend straps [[$wire getTechLayer] getName] \
        [list [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}]]
    }
  }
}
set candidates {}
# layer, track offset, pitch, pin width, clearance to a strap
foreach {layer offset pitch width clearance} {M3 0.009 0.036 0.018 0.054 M5 0.012 0.048 0.024 0.072} {
  set intervals [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}]
  for {set track [expr {int(ceil(($from - $offset) / $pitch))}]} {$offset + $track * $pitch <= $to} {incr track} {
    set x [expr {$offset + $track * $pitch}]
    set free 1
    foreach interval $intervals {
      if {$x + $width / 2 + $clearance > [lindex $interval 0] && $x - $width / 2 - $clearance < [lindex $interval 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend candidates [list $x $layer $width]
    }
  }
}
set candidates [lsort -real -index 0 $candidates]
set names {}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend names "pt_out_data\[$bit\]"
}
lappend names pt_out_valid
if {[llength $candidates] < [llength $names]} {
  error "only [llength $candidates] free tracks at the channel's mouth for [llength $names] pins"
}
set step [expr {double([llength $candidates]) / [llength $names]}]
set index 0
foreach name $names {
  lassign [lindex $candidates [expr {int($index * $step)}]] x layer width
  place_pin -pin_name $name -layer $layer -location [list $x 0.12] -pin_size [list $width 0.24] -placed_status
  incr index
}
puts [format "pass-through pins: %d on %d free tracks from %.3f to %.3f um" [llength $names] [llength $candidates] $from $to]

write_db $::env(LMX_OUTPUT)
