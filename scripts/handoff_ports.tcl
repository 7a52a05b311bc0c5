proc fail {message} {
    puts "FAIL: hand-off port timing: $message"
    exit 1
}

foreach name {HANDOFF_VIEWS HANDOFF_CORNER HANDOFF_MODE HANDOFF_SIDE HANDOFF_REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set side $::env(HANDOFF_SIDE)
set process [dict get {slow SS typical TT fast FF} $corner]
set sdc $views/voq_top_${mode}_$corner.sdc
set netlist $views/voq_top.v
foreach file [list $sdc $netlist] {
    if {![file exists $file]} {
        fail "no $file"
    }
}

# LIBRARIES
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
            OA_${flavour}_${process}_nldm_211120.lib.gz SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
            SEQ_${flavour}_${process}_nldm_220123.lib] {
        read_liberty $library_dir/asap7sc7p5t_$name
    }
}

# DESIGN
# The model side puts the top's own timing view under a shell with the
# same ports. The flat side links both routed netlists with every wire.
if {$side eq "model"} {
    read_liberty $views/voq_top_$corner.lib
    set declarations {}
    set connections {}
    set input [open $netlist]
    foreach line [split [read $input] \n] {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port]} {
            lappend declarations "  $direction $range$port;"
            lappend connections ".$port\($port\)"
        }
    }
    close $input
    set shell $::env(HANDOFF_REPORT).shell.v
    set output [open $shell w]
    puts $output "module voq_top_shell ([join [lmap item $connections {string range [lindex [split $item (] 0] 1 end}] {, }]);"
    puts $output [join $declarations \n]
    puts $output "  voq_top u_top ([join $connections {, }]);"
    puts $output "endmodule"
    close $output
    read_verilog $shell
    link_design voq_top_shell
} elseif {$side eq "flat"} {
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256} {
        read_liberty $library_dir/$macro.lib
    }
    foreach name {HANDOFF_SLICE_NETLIST HANDOFF_SLICE_SPEF} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            fail "no $name"
        }
    }
    read_verilog $netlist
    read_verilog $::env(HANDOFF_SLICE_NETLIST)
    link_design -hier voq_top
    read_spef $views/voq_top_$corner.spef
    for {set index 0} {$index < 8} {incr index} {
        read_spef -path u_slice_$index $::env(HANDOFF_SLICE_SPEF)
    }
} else {
    fail "side $side is neither model nor flat"
}

# CONSTRAINTS
# The views hold nominal delays, and the constraints' 5% derates act on
# their arcs as on any cell.
read_sdc $sdc

# SLACK AT EVERY PORT
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set output [open $::env(HANDOFF_REPORT) w]
puts $output "port\tdirection\tsetup_ps\thold_ps"
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports} {
        continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    set slacks {}
    foreach delay {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $object -path_delay $delay]
        } else {
            set paths [find_timing_paths -to $object -path_delay $delay]
        }
        set worst {}
        foreach path $paths {
            lappend worst [get_property $path slack]
        }
        if {[llength $worst] == 0} {
            lappend slacks -
        } else {
            lappend slacks [format %.2f [tcl::mathfunc::min {*}$worst]]
            incr timed
        }
    }
    puts $output "$port\t$direction\t[join $slacks \t]"
}
close $output
if {$timed == 0} {
    fail "no port is timed on the $side side"
}
puts "note: hand-off port timing $side $mode $corner: $timed port checks"
