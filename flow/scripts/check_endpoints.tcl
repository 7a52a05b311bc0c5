# CONSTRAINED ENDPOINTS
# Once the chains are in place every data pin and output must be timed.
if { ![check_setup -verbose -unconstrained_endpoints] } {
  utl::error FLW 960 "check_endpoints.tcl: unconstrained endpoints"
}
