proc fail {message} {
    puts "FAIL: top IR: $message"
    exit 1
}

foreach name {TOP_IR_DEF TOP_IR_SLICE_LEF TOP_IR_POWER TOP_IR_CONFIG TOP_IR_LIMITS TOP_IR_SEGMENT TOP_IR_NETS TOP_IR_COMPARE
              TOP_IR_DIR TOP_IR_SOURCES TOP_IR_SOURCE_SPAN} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach file [list $::env(TOP_IR_DEF) $::env(TOP_IR_SLICE_LEF) $::env(TOP_IR_POWER) $::env(TOP_IR_CONFIG) \
                  $::env(TOP_IR_LIMITS) $::env(TOP_IR_SOURCES)] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "no $file"
    }
}
set segment $::env(TOP_IR_SEGMENT)
if {![string is double -strict $segment] || $segment < 0} {
    fail "TOP_IR_SEGMENT is '$segment', not a length in um"
}

# A plain 'key = number' line of one table of a TOML file.
proc toml_number {file table key} {
    set stream [open $file]
    set current ""
    set value ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*\[\[?\s*([^]\s]+)\s*\]} $line -> current]} {
            continue
        }
        if {$current eq $table && [regexp "^\\s*[string map {. \\.} $key]\\s*=\\s*(\[-+0-9.eE\]+)" $line -> value]} {
            break
        }
    }
    close $stream
    if {![string is double -strict $value]} {
        fail "no number for $key in \[$table\] of $file"
    }
    return $value
}

# SIGN-OFF SETTINGS
set slice_watts [expr {[toml_number $::env(TOP_IR_CONFIG) power macro_mw.voq_slice] / 1000.0}]
set limit_pct [toml_number $::env(TOP_IR_LIMITS) limits ir_drop_pct]
set supply 0.7    ;# typical corner

# LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(TOP_IR_SLICE_LEF)
read_def $::env(TOP_IR_DEF)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# LAYER RESISTANCE
# The platform gives each metal its resistance per um at minimum width, and
# each cut its resistance per cut, both in kohm. The solver wants ohms per
# square and per cut.
set stream [open $platform/setRC.tcl]
set rc [read $stream]
close $stream
set ohms {}
foreach {-> kind name kohms} [regexp -all -inline {set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rc] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "setRC.tcl names $name, which the technology lacks"
    }
    if {$kind eq "layer"} {
        dict set ohms $name [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
    } else {
        dict set ohms $name [expr {$kohms * 1000.0}]
    }
}

# The platform gives M8, M9, V9 and Pad nothing. Each takes the value of the
# nearest layer of its type below, as the sign-off does. For M8 and M9 that is
# M7's 0.40 ohm/sq, above the extraction rules' 0.34 and 0.36 ohm/sq.
set last {}
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {$type ni {ROUTING CUT}} {
        continue
    }
    set name [$layer getName]
    if {[dict exists $ohms $name]} {
        dict set last $type [dict get $ohms $name]
    } elseif {[dict exists $last $type]} {
        dict set ohms $name [dict get $last $type]
    }
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $ohms $name]} {
        fail "no resistance for $name"
    }
}
dict for {name value} $ohms {
    [$tech findLayer $name] setResistance $value
}
puts "resistance: [join [lmap {name value} $ohms {format {%s %.4g} $name $value}] {, }]"

# SLICES
set slice [$db findMaster voq_slice]
if {$slice eq "NULL"} {
    fail "no voq_slice master in the layout"
}
set slices [lmap inst [$block getInsts] {
    if {[$inst getMaster] ne $slice} continue
    set inst
}]
if {[llength $slices] == 0} {
    fail "no voq_slice instance in the layout"
}

# INSTANCE POWER
# The power check's table, and each slice's measured full load in its place.
set stream [open $::env(TOP_IR_POWER)]
set header [split [gets $stream] \t]
set name_column [lsearch -exact $header instance]
set total_column [lsearch -exact $header total_w]
if {$name_column < 0 || $total_column < 0} {
    fail "$::env(TOP_IR_POWER) has no instance and total_w columns"
}
set table {}
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set table [lindex $fields $name_column] [lindex $fields $total_column]
}
close $stream
set table_watts [tcl::mathop::+ 0.0 {*}[dict values $table]]

set found 0
set found_watts 0.0
set cells_without 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $slices $inst] >= 0} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $table $name]} {
        incr cells_without
        continue
    }
    set watts [dict get $table $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    incr found
    set found_watts [expr {$found_watts + $watts}]
}
foreach inst $slices {
    set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts
}
set slice_table_watts [tcl::mathop::+ 0.0 {*}[lmap inst $slices {
    set name [$inst getName]
    expr {[dict exists $table $name] ? [dict get $table $name] : 0.0}
}]]
set missing_watts [expr {$table_watts - $slice_table_watts - $found_watts}]
set expected_watts [expr {$found_watts + [llength $slices] * $slice_watts}]
puts [format "power: %d top cells with %.2f mW from the table, %d without a row, %.3f mW of the table unplaced;\
    %d slices at %.1f mW; %.1f mW in all" $found [expr {$found_watts * 1e3}] $cells_without \
    [expr {$missing_watts * 1e3}] [llength $slices] [expr {$slice_watts * 1e3}] [expr {$expected_watts * 1e3}]]
if {$found == 0} {
    fail "no instance of the layout is in $::env(TOP_IR_POWER)"
}
if {$missing_watts > 0.01 * ($table_watts - $slice_table_watts)} {
    fail "over 1% of the top cells' power in $::env(TOP_IR_POWER) names no instance of the layout"
}

# SUPPLY
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# FEED
# The bumps reach only the M9 straps under their pads. Every block pin
# becomes a plain wire, and each feed point of the sign-off settings becomes
# a pin on the M9 strap under it, TOP_IR_SOURCE_SPAN um long.
proc feed_points {file net} {
    set stream [open $file]
    set points {}
    set inside 0
    while {[gets $stream line] >= 0} {
        if {[regexp "^\\s*sources\\.$net\\s*=\\s*\\\[" $line]} {
            set inside 1
            continue
        }
        if {!$inside} {
            continue
        }
        if {[regexp {^\s*\]} $line]} {
            break
        }
        if {![regexp {^\s*\[\s*"M9"\s*,\s*([-0-9.eE]+)\s*,\s*([-0-9.eE]+)\s*\],?\s*$} $line -> x y]} {
            fail "$file: unread line in sources.$net: $line"
        }
        lappend points [list $x $y]
    }
    close $stream
    return $points
}

set m9 [$tech findLayer M9]
set span [expr {round($::env(TOP_IR_SOURCE_SPAN) * $dbu)}]
foreach name $::env(TOP_IR_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create [odb::dbSWire_create $net ROUTED] [$box getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        fail "$name has no block terminal"
    }
    set points [feed_points $::env(TOP_IR_SOURCES) $name]
    if {[llength $points] == 0} {
        fail "no feed point of $name in $::env(TOP_IR_SOURCES)"
    }
    foreach point $points {
        lassign $point x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set strap ""
        foreach box $straps {
            lassign $box left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                set strap $box
                break
            }
        }
        if {$strap eq ""} {
            fail "$name feed point ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is on no M9 wire of the net"
        }
        lassign $strap left bottom right top
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $left [expr {max($bottom, $y - $span / 2)}] $right [expr {min($top, $y + $span / 2)}]
        $bpin setPlacementStatus FIRM
    }
    puts "feed: $name at [llength $points] points on [llength $straps] M9 wires"
}

# STATIC DROP
proc static_drop {nets pins judge} {
    global expected_watts supply limit_pct
    set failed 0
    foreach name $nets {
        utl::teeStringBegin
        set voltages $::env(TOP_IR_DIR)/$name.[lindex $pins end].voltage.csv
        set stopped [catch {analyze_power_grid -net $name -voltage_file $voltages} message]
        set report [utl::teeStringEnd]
        if {$stopped} {
            fail "$name: analysis stopped: $message"
        }
        if {![regexp {Total power\s*:\s*(\S+) W} $report -> total_watts]
            || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $report -> drop]
            || ![string is double -strict $total_watts] || ![string is double -strict $drop]} {
            fail "$name: no total power or worst drop in the analysis report"
        }
        if {abs($total_watts - $expected_watts) > 0.01 * $expected_watts} {
            fail [format "%s: the analysis took %.1f mW, not the %.1f mW that was set" $name \
                [expr {$total_watts * 1e3}] [expr {$expected_watts * 1e3}]]
        }
        set drop_pct [expr {100.0 * $drop / $supply}]
        set result [format "top IR %s: worst drop %.2f mV, %.2f %% of %.1f V, limit %s %%, slice pins %s" $name \
            [expr {$drop * 1e3}] $drop_pct $supply $limit_pct $pins]
        if {!$judge} {
            puts "note: $result"
        } elseif {$drop_pct > $limit_pct} {
            puts "FAIL: $result"
            set failed 1
        } else {
            puts "PASS: $result"
        }
    }
    return $failed
}

set nets $::env(TOP_IR_NETS)
if {$segment == 0} {
    exit [static_drop $nets "as drawn" 1]
}

# SLICE PIN SEGMENTS
# The solver feeds a block's current into its supply net at the centre of
# each pin shape. A slice draws its current along every M6 pin through its
# own straps, so each supply pin is cut into segments of about
# TOP_IR_SEGMENT um on a copy of the slice master, which every slice then
# takes. The copy is handed back through a LEF file, because the timer
# crashes when an instance swaps to a master made in place.
set step [expr {round($segment * $dbu)}]
set lef $::env(TOP_IR_DIR)/voq_slice_segments.lef
set stream [open $lef w]
puts $stream "VERSION 5.8 ;"
puts $stream "BUSBITCHARS \"\[\]\" ;"
puts $stream "DIVIDERCHAR \"/\" ;"
puts $stream "MACRO voq_slice_segments"
puts $stream "  CLASS BLOCK ;"
puts $stream [format "  SIZE %.4f BY %.4f ;" [expr {[$slice getWidth] / double($dbu)}] \
    [expr {[$slice getHeight] / double($dbu)}]]
set shapes 0
foreach mterm [$slice getMTerms] {
    set use [$mterm getSigType]
    if {$use ni {SIGNAL POWER GROUND CLOCK ANALOG}} {
        set use SIGNAL
    }
    puts $stream "  PIN [$mterm getName]"
    puts $stream "    DIRECTION [$mterm getIoType] ;"
    puts $stream "    USE $use ;"
    foreach mpin [$mterm getMPins] {
        puts $stream "    PORT"
        foreach box [$mpin getGeometry] {
            if {[$box isVia]} {
                fail "pin [$mterm getName] of voq_slice has a via, which this check does not copy"
            }
            set left [$box xMin]
            set bottom [$box yMin]
            set right [$box xMax]
            set top [$box yMax]
            set along_x [expr {$right - $left >= $top - $bottom}]
            set pieces 1
            if {$use in {POWER GROUND}} {
                set pieces [expr {max(1, round(double(max($right - $left, $top - $bottom)) / $step))}]
                incr shapes $pieces
            }
            puts $stream "      LAYER [[$box getTechLayer] getName] ;"
            for {set index 0} {$index < $pieces} {incr index} {
                if {$along_x} {
                    set corners [list [expr {$left + $index * ($right - $left) / $pieces}] $bottom \
                        [expr {$left + ($index + 1) * ($right - $left) / $pieces}] $top]
                } else {
                    set corners [list $left [expr {$bottom + $index * ($top - $bottom) / $pieces}] \
                        $right [expr {$bottom + ($index + 1) * ($top - $bottom) / $pieces}]]
                }
                puts $stream "        RECT [join [lmap value $corners {format %.4f [expr {$value / double($dbu)}]}]] ;"
            }
        }
        puts $stream "    END"
    }
    puts $stream "  END [$mterm getName]"
}
puts $stream "END voq_slice_segments"
puts $stream "END LIBRARY"
close $stream

read_lef -library $lef
set copy [$db findMaster voq_slice_segments]
foreach inst $slices {
    if {![$inst swapMaster $copy]} {
        fail "[$inst getName] does not take the segmented slice master"
    }
}
puts "slice pins: $shapes supply segments of about $segment um in each slice"
set failed [static_drop $nets "in $segment um segments" 1]

# PINS AS DRAWN
# For comparison only. The solver keeps its network of a net across a
# master swap, so it is cleared first.
if {$::env(TOP_IR_COMPARE)} {
    foreach inst $slices {
        if {![$inst swapMaster $slice]} {
            fail "[$inst getName] does not take the slice master back"
        }
    }
    psm::clear_solvers
    static_drop $nets "as drawn" 0
}
exit $failed
