set failed 0
proc fail {message} {
    puts "FAIL: hand-off views: $message"
    incr ::failed
}

foreach name {HANDOFF_VIEWS HANDOFF_STEP} {
    if {![info exists ::env($name)]} {
        puts "FAIL: hand-off views: $name is not set"
        exit 1
    }
}
set views $::env(HANDOFF_VIEWS)
set step $::env(HANDOFF_STEP)
set design voq_top
set platform $::env(FLOW_HOME)/platforms/asap7

proc need {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "no $path"
        return 0
    }
    return 1
}

# PORTS OF THE NETLIST
# name -> direction, from the declarations of the top module
set ports {}
if {[need $views/$design.v]} {
    set input [open $views/$design.v]
    foreach line [split [read $input] \n] {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        }
    }
    close $input
    if {[dict size $ports] == 0} {
        fail "no port declared in $views/$design.v"
    }
}

if {$step eq "physical"} {
    # ABSTRACT
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    set lef_pins {}
    if {[need $views/$design.lef]} {
        if {[catch {read_lef $views/$design.lef} message]} {
            fail "$design.lef does not read: $message"
        } elseif {[set master [[ord::get_db] findMaster $design]] eq "NULL"} {
            fail "$design.lef holds no macro $design"
        } else {
            foreach term [$master getMTerms] {
                set boxes {}
                foreach pin [$term getMPins] {
                    foreach box [$pin getGeometry] {
                        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                dict set lef_pins [$term getName] [list [string tolower [$term getSigType]] $boxes]
            }
            foreach {name direction} $ports {
                if {![dict exists $lef_pins $name]} {
                    fail "$design.lef has no pin $name"
                }
            }
            foreach supply {VDD VSS} {
                if {![dict exists $lef_pins $supply]} {
                    fail "$design.lef has no supply pin $supply"
                    continue
                }
                set layers [lsort -unique [lmap box [lindex [dict get $lef_pins $supply] 1] {lindex $box 0}]]
                if {$layers ne "M9"} {
                    fail "$design.lef: $supply lies on $layers, not on M9 alone"
                }
            }
        }
    }

    # PIN PLACEMENT
    # Every signal port has its shapes in the file, on the layer and at the
    # centre of a shape of the abstract.
    if {[need $views/${design}_pins.csv]} {
        set input [open $views/${design}_pins.csv]
        set header [gets $input]
        if {$header ne "name,direction,use,edge,layer,x_um,y_um,width_um,height_um"} {
            fail "${design}_pins.csv has the header '$header'"
        }
        set listed {}
        set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
        while {[gets $input line] >= 0} {
            lassign [split $line ,] name direction use edge layer x y width height
            dict set listed $name 1
            if {$use eq "signal" && ![dict exists $ports $name]} {
                fail "${design}_pins.csv lists $name, which the netlist lacks"
                continue
            }
            if {$use eq "signal" && $direction ne [dict get $ports $name]} {
                fail "${design}_pins.csv gives $name as $direction"
            }
            if {$use eq "signal" && $edge ni {west east south}} {
                fail "${design}_pins.csv puts $name on the $edge edge"
            }
            if {[dict exists $lef_pins $name]} {
                set found 0
                foreach box [lindex [dict get $lef_pins $name] 1] {
                    lassign $box box_layer x_min y_min x_max y_max
                    if {$box_layer eq $layer && abs(($x_min + $x_max) / 2.0 / $units - $x) < 0.001
                            && abs(($y_min + $y_max) / 2.0 / $units - $y) < 0.001} {
                        set found 1
                    }
                }
                if {!$found} {
                    fail "${design}_pins.csv: $name on $layer at ($x, $y) is no shape of the abstract"
                }
            }
        }
        close $input
        foreach name [concat [dict keys $ports] VDD VSS] {
            if {![dict exists $listed $name]} {
                fail "${design}_pins.csv has no row for $name"
            }
        }
    }

    # SELF-CONTAINED CONSTRAINTS
    foreach path [lsort [glob -nocomplain $views/${design}_*.sdc]] {
        set input [open $path]
        set text [read $input]
        close $input
        foreach {pattern what} {{(^|\n)\s*source\M} {sources a file} {\$} {uses a variable} {\[\s*expr\M} {computes a value}
                {(^|[\s\{])/[A-Za-z]} {names an absolute path}} {
            if {[regexp $pattern $text]} {
                fail "[file tail $path] $what"
            }
        }
    }
    if {[llength [glob -nocomplain $views/${design}_*.sdc]] == 0} {
        fail "no constraints in $views"
    }
} else {
    set corner $step
    set process [dict get {slow SS typical TT fast FF} $corner]

    # LIBRARIES AND NETLIST
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach flavour {RVT LVT SLVT} {
        foreach name [list AO_${flavour}_${process}_nldm_211120.lib.gz INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
                OA_${flavour}_${process}_nldm_211120.lib.gz SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
                SEQ_${flavour}_${process}_nldm_220123.lib] {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
        }
    }
    set blocks [expr {[info exists ::env(HANDOFF_BLOCKS)] ? $::env(HANDOFF_BLOCKS) : ""}]
    foreach block $blocks {
        if {[need $views/$block.lef] && [need $views/${block}_$corner.lib]} {
            read_lef $views/$block.lef
            read_liberty $views/${block}_$corner.lib
        }
    }
    set linked 0
    if {[dict size $ports] > 0} {
        if {[catch {read_verilog $views/$design.v; link_design $design} message]} {
            fail "$design.v does not link: $message"
        } else {
            set linked 1
        }
    }

    # PARASITICS
    # A net whose driver has no load carries no wire, so its driver stays
    # unannotated; every other driver must be annotated.
    set spef $views/${design}_$corner.spef
    if {$linked && [need $spef]} {
        if {[catch {read_spef $spef} message]} {
            fail "[file tail $spef] does not read: $message"
        } else {
            with_output_to_variable text {report_parasitic_annotation -report_unannotated}
            set dangling 0
            set missing {}
            foreach line [split $text \n] {
                set name [string trim $line]
                if {$name eq "" || [string match Found* $name]} {
                    continue
                }
                set pin [get_pins -quiet $name]
                if {$pin eq ""} {
                    set pin [get_ports -quiet $name]
                }
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
                    incr dangling
                } else {
                    lappend missing $name
                }
            }
            if {[llength $missing] > 0} {
                fail "[file tail $spef] leaves [llength $missing] loaded drivers unannotated, such as [lindex $missing 0]"
            }
            puts "note: hand-off views $corner: $dangling drivers without a load carry no parasitics"
        }
    }

    # CONSTRAINTS
    foreach mode {func shift} {
        set sdc $views/${design}_${mode}_$corner.sdc
        if {$linked && [need $sdc] && [catch {read_sdc $sdc} message]} {
            fail "[file tail $sdc] does not read: $message"
        }
    }

    # TIMING VIEW
    # Read after the link, so that the netlist's module keeps its name.
    set lib $views/${design}_$corner.lib
    if {[need $lib]} {
        if {[catch {read_liberty $lib} message]} {
            fail "[file tail $lib] does not read: $message"
        } elseif {[llength [set cell [get_lib_cells -quiet ${design}_$corner/$design]]] != 1} {
            fail "[file tail $lib] holds no cell $design in a library ${design}_$corner"
        } else {
            foreach {name direction} $ports {
                set port [$cell find_liberty_port $name]
                if {$port eq "NULL"} {
                    fail "[file tail $lib] has no pin $name"
                } elseif {[get_property $port direction] ne $direction} {
                    fail "[file tail $lib] gives $name as [get_property $port direction], the netlist as $direction"
                }
            }
        }
    }
}

if {$failed} {
    exit 1
}
puts "PASS: hand-off views $step read back"
