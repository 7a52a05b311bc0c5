# Mission mode at 960 ps, which the top's input paths miss
set core_period 960
set ring_period 4000
source $::env(FLAT_ROOT)/constraints/voq_top.func.sdc
