source [file join [file dirname [info script]] scan.tcl]

# SCAN CHAINS
switch $::env(DESIGN_NAME) {
  voq_slice {
    foreach {chain root scan_in scan_out} $::env(SCAN_CHAINS) {
      stitch_chain $chain $root $scan_in $scan_out
    }
  }
  voq_top {
    stitch_top_chains
  }
}

source [file join [file dirname [info script]] check_endpoints.tcl]
