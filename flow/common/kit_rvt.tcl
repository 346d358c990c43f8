# RVT cells for the stages from the top's hold stage on
# An RVT cell has the outline, pins and obstructions of its LVT twin and
# differs only in its threshold-voltage layers, so a swap moves no wire. The
# stages before the hold stage keep LVT and SLVT alone; this file stays out of
# kit.tcl so that their inputs do not change.
proc kit_add_rvt {} {
  global kit_flavors kit_flavor_suffix
  if {"RVT" ni $kit_flavors} {
    lappend kit_flavors RVT
    lappend kit_flavor_suffix RVT _R
  }
}
