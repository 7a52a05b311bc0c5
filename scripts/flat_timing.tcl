proc fail {message} {
    puts "FAIL: flat timing: $message"
    exit 1
}

foreach name {FLAT_ROOT FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SPEF} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
    fail "no corner $corner"
}
set process [dict get {slow SS fast FF} $corner]
set with_spef $::env(FLAT_SPEF)
set sdc $::env(FLAT_ROOT)/constraints/voq_top.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $sdc]

# PARASITICS
# Each level's parasitics are the sign-off's own extraction, one file a
# corner. A file older than its netlist belongs to an earlier layout.
set spefs {}
if {$with_spef} {
    foreach {level netlist} [list TOP $::env(FLAT_TOP_NETLIST) SLICE $::env(FLAT_SLICE_NETLIST)] {
        if {![info exists ::env(FLAT_${level}_PARASITICS)]} {
            fail "FLAT_${level}_PARASITICS is not set"
        }
        set file $::env(FLAT_${level}_PARASITICS)/$process.spef
        lappend inputs $file
        dict set spefs $level $file
        if {[file exists $file] && [file exists $netlist] && [file mtime $file] < [file mtime $netlist]} {
            fail "$file is older than $netlist"
        }
    }

    # The top's sign-off times each slice as a macro, so it counts the port
    # delays from the register nearest the mean arrival of the top's own
    # registers, one corner a session. Flat, the slices' registers would
    # join that mean and move the reference, so the check counts from the
    # registers that the sign-off chose, read from its constraints as read.
    if {![info exists ::env(FLAT_TOP_TIMING)]} {
        fail "FLAT_TOP_TIMING is not set"
    }
    set effective $::env(FLAT_TOP_TIMING)/$mode/$process/effective.sdc
    lappend inputs $effective
}
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        fail "no $file"
    }
}

# LIBRARIES
# The macros have one view, read at every corner.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256} {
    lappend macro_libs $library_dir/$macro.lib
}
foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach flavour {RVT LVT SLVT} {
        foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
foreach file $macro_libs {
    read_liberty $file
}

# NETLISTS AND PARASITICS
# OpenROAD keeps the netlist in its database, which needs the views of the
# technology and cells; the bare timer needs none.
if {[info commands read_lef] ne ""} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256} {
        read_lef $lef_dir/$macro.lef
    }
}

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -hier voq_top

# OpenROAD flattens the hierarchy as it links, so a slice is found by its cells.
set slices {}
for {set index 0} {$index < 8} {incr index} {
    if {[llength [get_cells -quiet u_slice_$index/*]] == 0} {
        fail "no cells under u_slice_$index"
    }
    lappend slices u_slice_$index
}
if {$with_spef} {
    read_spef [dict get $spefs TOP]
    foreach slice $slices {
        read_spef -path $slice [dict get $spefs SLICE]
    }

    # Parasitics of another layout leave loaded nets bare, and read_spef
    # only warns. Unread memory outputs and unloaded tie cells have none in
    # either extraction, so only a driver with a load counts.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare 0
    foreach name [split $annotation \n] {
        set name [string trim $name]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]]} {
            if {[incr bare] <= 5} {
                puts "no parasitics on $name"
            }
        }
    }
    if {$bare} {
        fail "$bare loaded nets have no parasitics"
    }
    set ::clock_tree_built 1
} else {
    # Without parasitics the wires count nothing and the clocks stay ideal,
    # which only serves to try the script on placed netlists.
    puts "note: flat timing $mode: no parasitics and ideal clocks"
}

# CONSTRAINTS
if {$with_spef} {
    set handle [open $effective]
    set text [read $handle]
    close $handle
    set ::port_reference_pins {}
    foreach clock {clk ring_clk} {
        set pattern [format {set_input_delay [^\n]*-clock \[get_clocks \{%s\}\] [^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]} $clock]
        if {![regexp $pattern $text -> name]} {
            fail "$effective gives $clock no reference register"
        }
        if {[get_pins -quiet $name] eq ""} {
            fail "no pin $name, the reference register of $clock in $effective"
        }
        dict set ::port_reference_pins $clock $name
        puts "note: flat timing $mode $corner: ports on $clock count from $name"
    }
}
source $sdc

# SLACK
set failed 0
foreach {check delay} {setup max hold min} {
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    if {$worst < 0} {
        incr failed
    }
    puts [format "%s: flat timing %s %s %s: WNS %.1f ps, TNS %.1f ps" $verdict $mode $corner $check \
        $worst $total]
}
if {[info exists ::env(FLAT_REPORT)]} {
    report_checks -path_delay max -group_path_count 5 -format end >> $::env(FLAT_REPORT)
    report_checks -path_delay min -group_path_count 5 -format end >> $::env(FLAT_REPORT)
    report_checks -path_delay max -fields {slew cap} >> $::env(FLAT_REPORT)
    report_checks -path_delay min >> $::env(FLAT_REPORT)
}
exit [expr {$failed ? 1 : 0}]
