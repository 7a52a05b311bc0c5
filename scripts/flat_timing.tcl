proc fail {message} {
    puts "FAIL: flat timing: $message"
    exit 1
}

foreach name {FLAT_ROOT FLAT_MODE FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_SPEF} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set mode $::env(FLAT_MODE)
set with_spef $::env(FLAT_SPEF)
set sdc $::env(FLAT_ROOT)/constraints/voq_top.$mode.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $sdc]

# PARASITICS
# Each level's parasitics are the sign-off's own extraction, one file a
# corner. A file older than its netlist belongs to an earlier layout.
set processes {slow SS fast FF}
set spefs {}
if {$with_spef} {
    foreach {level netlist} [list TOP $::env(FLAT_TOP_NETLIST) SLICE $::env(FLAT_SLICE_NETLIST)] {
        if {![info exists ::env(FLAT_${level}_PARASITICS)]} {
            fail "FLAT_${level}_PARASITICS is not set"
        }
        foreach {corner name} $processes {
            set file $::env(FLAT_${level}_PARASITICS)/$name.spef
            lappend inputs $file
            dict set spefs $level $corner $file
            if {[file exists $file] && [file exists $netlist] && [file mtime $file] < [file mtime $netlist]} {
                fail "$file is older than $netlist"
            }
        }
    }
}
foreach file $inputs {
    if {![file exists $file] || [file size $file] == 0} {
        fail "no $file"
    }
}

# LIBRARIES
# The macros have one view, read at both corners.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256} {
    lappend macro_libs $library_dir/$macro.lib
}
define_corners slow fast
foreach {corner name} $processes {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        foreach flavour {RVT LVT SLVT} {
            foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavour}_${name}_nldm_*.lib*] {
                read_liberty -corner $corner $file
            }
        }
    }
    foreach file $macro_libs {
        read_liberty -corner $corner $file
    }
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
    foreach corner {slow fast} {
        read_spef -corner $corner [dict get $spefs TOP $corner]
        foreach slice $slices {
            read_spef -corner $corner -path $slice [dict get $spefs SLICE $corner]
        }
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
source $sdc

# SLACK
set failed 0
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set worst [worst_slack -$delay -corner $corner]
        set total [total_negative_slack -$delay -corner $corner]
        set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
        if {$worst < 0} {
            incr failed
        }
        puts [format "%s: flat timing %s %s %s: WNS %.1f ps, TNS %.1f ps" $verdict $mode $corner $check \
            $worst $total]
    }
}
if {[info exists ::env(FLAT_REPORT)]} {
    foreach corner {slow fast} {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -format end >> $::env(FLAT_REPORT)
        report_checks -scenes $corner -path_delay min -group_path_count 5 -format end >> $::env(FLAT_REPORT)
        report_checks -scenes $corner -path_delay max -fields {slew cap} >> $::env(FLAT_REPORT)
        report_checks -scenes $corner -path_delay min >> $::env(FLAT_REPORT)
    }
}
exit [expr {$failed ? 1 : 0}]
