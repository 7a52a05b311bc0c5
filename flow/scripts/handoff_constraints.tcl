set results $::env(HANDOFF_RESULTS)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set design voq_top
set process [dict get {slow SS typical TT fast FF} $corner]

# LIBRARIES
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

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# wires; each is still extracted in its own session.
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# CLOCK PORTS WITHOUT DRIVERS
# The chip's tree drives the clock pins, so the constraints keep the
# driving cell off them and every latency counts from the edge at the pin.
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend kept $port
    }
  }
  set_driving_cell_of_ports {*}[lrange $args 0 end-1] $kept
}

# RESOLVED PORT DELAYS
# A delay against a reference register becomes a number against the clock
# pin, as the timer takes it: the register's late arrival for input maxima
# and output minima, its early arrival for the other two.
proc resolve {line} {
  set pattern {^(set_input_delay|set_output_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(\S+)\}\]$}
  if {![regexp $pattern $line -> command value clock side pin port]} {
    error "handoff_constraints.tcl: unexpected form: $line"
  }
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  set late_side [expr {($command eq "set_input_delay") == ($side eq "max")}]
  set latency [expr {$late_side ? $late : $early}]
  if {$command eq "set_input_delay"} {
    set resolved [expr {$value + $latency}]
  } else {
    set resolved [expr {$value - $latency}]
  }
  return [list "$command [format %.2f $resolved] -clock \[get_clocks $clock\] -$side" $port]
}

# Lines that differ only in their port are joined into one command.
proc write_handoff_sdc {raw path label} {
  set groups {}
  set order {}
  set kept {}
  set input [open $raw]
  foreach line [split [read $input] \n] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[string match *-reference_pin* $line]} {
      lassign [resolve $line] command port
    } elseif {[regexp {^(set_load .*|set_driving_cell .*) \[get_ports \{(\S+)\}\]$} $line -> command port]} {
    } else {
      lappend kept $line
      continue
    }
    if {![dict exists $groups $command]} {
      lappend order $command
    }
    dict lappend groups $command $port
  }
  close $input

  set output [open $path w]
  puts $output "# $label"
  puts $output "# Port delays count from the clock edge at the block's clock pins."
  foreach line $kept {
    puts $output $line
  }
  foreach command $order {
    puts $output "$command \[get_ports {[lsort -dictionary [dict get $groups $command]]}\]"
  }
  close $output
}

# MODES
# One after the other in this session. Each redefines the clocks, the case
# analysis and every port delay, and the exceptions are the same in both.
set ::clock_tree_built 1
foreach mode {func shift} {
  source $::env(HANDOFF_ROOT)/constraints/$design.$mode.sdc
  write_sdc $out/raw_${mode}_$corner.sdc
  write_handoff_sdc $out/raw_${mode}_$corner.sdc $out/${design}_${mode}_$corner.sdc \
    "$design $::env(HANDOFF_REVISION), mode $mode, corner $corner"
  file delete $out/raw_${mode}_$corner.sdc
}
