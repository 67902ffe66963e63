set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
set corner [expr {[info exists ::env(LMX_CORNER)] ? $::env(LMX_CORNER) : "SS"}]
set corners [expr {[info exists ::env(LMX_CORNERS)] ? $::env(LMX_CORNERS) : $corner}]
set thresholds {L R SL}

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(LMX_MACRO_LEFS)] ? $::env(LMX_MACRO_LEFS) : {}}] {
  read_lef $lef
}

# timing views
# repair sessions load the slow and the fast corner together; a timing view is written with one
# corner alone, since several loaded corners mix their clock-to-output into the fast view
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach lib_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $lib_corner]
    }
  }
  foreach lib [expr {[info exists ::env(LMX_MACRO_LIBS)] ? $::env(LMX_MACRO_LIBS) : {}}] {
    read_liberty {*}$corner_option [string map [list %CORNER% $lib_corner] $lib]
  }
}
