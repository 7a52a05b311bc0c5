set results $::env(HANDOFF_RESULTS)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set design voq_top
set process [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
# One corner a session: with a second one loaded, the view of the faster
# corner takes the slower corner's clock-to-output.
read_db $results/6_final.odb
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
      OA_${flavour}_${process}_nldm_211120.lib.gz SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
      SEQ_${flavour}_${process}_nldm_220123.lib] {
    read_liberty $library_dir/asap7sc7p5t_$name
  }
}
read_liberty $::env(HANDOFF_SLICE_VIEWS)/voq_slice_$corner.lib

# TIMING VIEW
# Mission mode, from the hand-off constraints of this corner, which keep
# the driving cell off the clock pins.
read_spef $out/${design}_$corner.spef
read_sdc $out/${design}_func_$corner.sdc
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
