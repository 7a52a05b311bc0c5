include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/../top/config.mk

# REVISION B
# The stage starts from the routed base top's final database and
# constraints, copied into its own results under these names.
export REV_B_BASE_ODB = base.odb
export REV_B_BASE_SDC = base.sdc
