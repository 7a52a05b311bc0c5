set out $::env(HANDOFF_OUT)
set design voq_top
read_db $::env(HANDOFF_RESULTS)/6_final.odb
set block [ord::get_db_block]

# SUPPLY PINS
# The bumps feed the supply on the M9 straps. The grid also marks each
# strap's end at the die edge as a pin, on M6, M8 and M9, where nothing may
# connect, so the views keep the whole M9 straps alone. This changes only
# the session's copy of the database.
foreach net {VDD VSS} {
  set term [$block findBTerm $net]
  set shapes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $term]
  foreach shape $shapes {
    lassign $shape layer x_min y_min x_max y_max
    set inside 0
    foreach other $shapes {
      lassign $other other_layer other_x_min other_y_min other_x_max other_y_max
      if {$other ne $shape && $other_x_min <= $x_min && $other_y_min <= $y_min
          && $other_x_max >= $x_max && $other_y_max >= $y_max} {
        set inside 1
      }
    }
    if {!$inside} {
      odb::dbBox_create $pin $layer $x_min $y_min $x_max $y_max
    }
  }
  $pin setPlacementStatus FIRM
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# PIN PLACEMENT
# Every pin shape with its centre and size in um. A signal pin lies on the
# edge that it touches; the supply pins cover the die from above.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set edges [list west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]]

set output [open $out/${design}_pins.csv w]
puts $output "name,direction,use,edge,layer,x_um,y_um,width_um,height_um"
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set use [string tolower [$term getSigType]]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set edge face
      if {$use eq "signal"} {
        set edge ""
        foreach {name coordinate} $edges {
          if {$name in {west east}} {
            set touches [expr {[$box xMin] == $coordinate || [$box xMax] == $coordinate}]
          } else {
            set touches [expr {[$box yMin] == $coordinate || [$box yMax] == $coordinate}]
          }
          if {$touches} {
            set edge $name
          }
        }
        if {$edge eq ""} {
          error "handoff_abstract.tcl: pin [$term getName] touches no edge"
        }
      }
      puts $output [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" [$term getName] \
        [string tolower [$term getIoType]] $use $edge [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] \
        [expr {double([$box getDX]) / $units}] [expr {double([$box getDY]) / $units}]]
    }
  }
}
close $output
