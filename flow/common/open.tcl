# OpenROAD session setup

source flow/common/kit.tcl
suppress_message STA 1212

# Read the cell LEFs, and the macro LEFs that a level's setup lists in macro_lefs
proc flow_read_lefs {} {
  set lefs [kit_lefs]
  if {[info exists ::macro_lefs]} {
    lappend lefs {*}$::macro_lefs
  }
  foreach lef $lefs {
    read_lef $lef
  }
}

# Return the kit's Liberty of a corner, and the macros' from the dict macro_liberty
proc flow_liberty {corner} {
  set libraries [kit_liberty $corner]
  if {[info exists ::macro_liberty] && [dict exists $::macro_liberty $corner]} {
    lappend libraries {*}[dict get $::macro_liberty $corner]
  }
  return $libraries
}

# Read Liberty for one corner, or for several as named corners
proc flow_read_liberty {corners} {
  if {[llength $corners] == 1} {
    foreach library [flow_liberty [lindex $corners 0]] {
      read_liberty $library
    }
  } else {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
      foreach library [flow_liberty $corner] {
        read_liberty -corner [string tolower $corner] $library
      }
    }
  }
}

# Open the previous stage's database
proc flow_open {stage corners} {
  flow_read_liberty $corners
  read_db $::build_dir/$stage.odb
  set_dont_use $::kit_dont_use
  read_sdc $::sdc_file
  flow_set_rc
}

# Set wire parasitics
# The clock wires are estimated on M5, whose resistance is well below the kit's mean.
proc flow_set_rc {} {
  source $::kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Write the stage's database
proc flow_write {stage} {
  write_db $::build_dir/$stage.odb
  puts "flow: wrote $::build_dir/$stage.odb"
}

# Time a stage from its start
proc flow_elapsed {} {
  return [expr {([clock milliseconds] - $::flow_start) / 1000.0}]
}
set flow_start [clock milliseconds]
