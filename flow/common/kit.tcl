# ASAP7 kit settings

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# Library flavors, LVT first so that flops and clock gates are LVT
set kit_flavors {LVT SLVT}
set kit_flavor_suffix {LVT _L SLVT _SL}

# Corners by Liberty name
set kit_corners {SS {0.63 V, 100 C} FF {0.77 V, 0 C} TT {0.70 V, 25 C}}

# Cells and sites
set kit_site asap7sc7p5t
set kit_row_height 0.270
set kit_site_width 0.054
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_buffer BUFx2_ASAP7_75t_L
set kit_clock_gate ICGx1_ASAP7_75t_L

# Cells kept out of every tool
# DFFHQx4 has no scan twin, and the fractional drives crowd the pins of M1.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Cells kept out of synthesis mapping
# Scan flops come in by the swap after floorplan, and clock gates only through the RTL's wrapper.
set kit_synth_dont_use [concat $kit_dont_use {SDF* ICG*}]

# Liberty files of one corner, every flavor
proc kit_liberty {corner} {
  global kit_lib_dir kit_flavors
  set files {}
  foreach flavor $kit_flavors {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      set name asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib
      if {[file exists $kit_lib_dir/$name.gz]} {
        lappend files $kit_lib_dir/$name.gz
      } else {
        lappend files $kit_lib_dir/$name
      }
    }
  }
  return $files
}

# Sequential Liberty of the first flavor, for flop mapping
proc kit_flop_liberty {corner} {
  global kit_lib_dir kit_flavors
  return $kit_lib_dir/asap7sc7p5t_SEQ_[lindex $kit_flavors 0]_${corner}_nldm_220123.lib
}

# Technology and cell LEFs
proc kit_lefs {} {
  global kit_dir kit_flavor_suffix
  set files [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach {flavor suffix} $kit_flavor_suffix {
    lappend files $kit_dir/lef/asap7sc7p5t_28${suffix}_1x_220121a.lef
  }
  return $files
}
