# Inputs come from the environment: NETLIST, SPEF, SDC, LIBS (the corner's Liberty files) and SDF. Run it from
# the folder that the constraints source their files from.
foreach name {NETLIST SPEF SDC LIBS SDF} {
  if {![info exists ::env($name)]} {
    puts "FAIL write_sdf.tcl: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(LIBS)] {
  if {![file exists $path]} {
    puts "FAIL write_sdf.tcl: missing $path"
    exit 1
  }
}

# LIBRARIES
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design castine_chip
read_spef $::env(SPEF)
read_sdc $::env(SDC)
report_parasitic_annotation -report_unannotated

# DELAYS
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)
puts "SDF WRITTEN $::env(SDF)"
