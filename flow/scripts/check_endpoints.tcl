# CONSTRAINED ENDPOINTS
# Once the chains are in place every data pin and output must be timed.
# Asynchronous inputs carry no input delay, because their bound is a maximum
# delay without a hold check; for this check alone they get one on their own
# clock, so that their synchronizers count as constrained and every other
# endpoint is still checked.
set async_inputs {}
if { [info exists ::env(ASYNC_INPUTS)] } {
  set async_inputs $::env(ASYNC_INPUTS)
}
foreach {port clock} $async_inputs {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
}
set endpoints_ok [check_setup -verbose -unconstrained_endpoints]
foreach {port clock} $async_inputs {
  unset_input_delay -clock [get_clocks $clock] [get_ports $port]
}
if { !$endpoints_ok } {
  utl::error FLW 960 "check_endpoints.tcl: unconstrained endpoints"
}
