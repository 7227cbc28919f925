source [file join [file dirname [info script]] common.tcl]

set design $::env(FLOW_DESIGN)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir/reports

# LIBRARIES
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}

set corners [flow_setting FLOW_CORNERS "ss ff"]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(FLOW_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $::env(FLOW_DONT_USE)

# PARASITICS
# Layer values come from the kit's own correlation. Clock nets are estimated
# on M5 because the tree is routed there, not on the kit's slower average.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

flow_hook setup
