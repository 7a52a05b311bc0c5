add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Phase, within the period, of the centre of the slices' M6 pins of a net,
# taken over every slice in its placed orientation.
proc supply_phase { net period } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set phases {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set bottom [expr { [[$inst getBBox] yMin] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] ne "M6" } {
          continue
        }
        set centre [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
        if { [$inst getOrient] eq "MX" } {
          set centre [expr { $height - $centre }]
        }
        lappend phases [expr { fmod($bottom + $centre, $period) }]
      }
    }
  }
  set low [tcl::mathfunc::min {*}$phases]
  set high [tcl::mathfunc::max {*}$phases]
  if { $high - $low > 1.2 } {
    utl::error FLW 956 "top_pdn.tcl: $net pins of the slices spread over [format %.3f [expr { $high - $low }]] um\
      of each period, more than an M8 strap covers"
  }
  return [expr { ($low + $high) / 2.0 }]
}

# TOP GRID
# M8 and M9 form the mesh over the whole die, M9 vertical under the
# bumps. Both stay under 1.805 um wide, where the technology wants two
# cuts in every via from below. M5 and M6 straps stand in the spine and channels, where the
# rows are; M7 carries nothing but the via stacks from M8 down to them
# and to the slices' M6 pins.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]

# The M8 straps lie over the slices' M6 pins of their own net. Both
# rows' pins repeat every 5.4 um, the north row's mirrored, so a VDD
# strap every 10.8 um centred on the VDD pins of both rows, and a VSS
# strap half a pitch away centred on their VSS pins, meets a pin of its
# net under every slice.
set period 5.4
set vdd [supply_phase VDD $period]
set vss [supply_phase VSS $period]
set apart [expr { fmod($vss - $vdd + 1.5 * $period, $period) - 0.5 * $period }]
if { abs($apart) > 0.05 } {
  utl::error FLW 955 "top_pdn.tcl: slice VDD and VSS pins are not half an M8 pitch apart"
}
set m8_offset [expr { fmod($vdd - $core_bottom + 2 * $period, 2 * $period) }]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# A pair of M5 straps every 2.7 um. In the spine the current of the rows
# runs up M5 to the next M6 strap with a stack to M8 of its net, up to
# 5.4 um away, and at the ingress end the spine draws three times the
# block's mean power density.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch [expr { $period / 2 }] -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $period \
  -offset [expr { fmod($vdd - $core_bottom + $period, $period) + $period }] -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing [expr { $period - 1.8 }] \
  -pitch [expr { 2 * $period }] -offset $m8_offset -starts_with POWER -extend_to_boundary

# Both rails' bumps stand in the same columns. Each column has
# M9_PAIRS_PER_BUMP pairs of straps, VDD and VSS in turn, all under its
# pads, so that each rail reaches within half a bump pitch of either end of
# the spine, where the ingress and egress logic draws the most.
set bump_pitch $::env(BUMP_PITCH)
set strap_pitch $::env(M9_STRAP_PITCH)
set pairs $::env(M9_PAIRS_PER_BUMP)
for {set index 0} {$index < $pairs} {incr index} {
  set centre [expr { ($index - ($pairs - 1) / 2.0) * 2 * $strap_pitch }]
  foreach net {VDD VSS} side {-0.5 0.5} {
    add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch $bump_pitch -nets $net -extend_to_boundary \
      -offset [expr { $bump_pitch / 2.0 + $centre + $side * $strap_pitch - $core_left }]
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Cut pitches above M6 keep the via arrays within the deck's spacing. The M6
# and M8 straps run in parallel, so a plain array between them is a bar of
# M7 across every vertical M7 track, in the channels and over the slices
# alike, and the ring and control nets found no way down the south channel.
# Split into single stacks every 0.512 um (eight M7 tracks), it leaves seven
# tracks in eight to the signals.
#
# The kit's wide-power rule for 0.288 um M6 cuts V6 as a bar and leaves an M7
# landing 32 nm tall, under the deck's 44 nm (M7.W.5), since M7 carries no
# strap here. The default rule's square cuts give M7 a 54 nm landing.
add_pdn_connect -grid top -layers {M6 M8} -cut_pitch {0.078 0.078} -split_cuts {M7 0.512} \
  -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# The M8 straps of a net lie over every second M6 pin of that net, so M7
# straps over the slices take the current down to every pin: one strap of
# each net every 1.024 um, on the M7 tracks that the via stacks took before.
# Fed only where M8 meets its pins, the slice dropped 0.89% against its
# 0.8%, because its own M5 then carries half of its current between pins.
define_pdn_grid -name slices -macro -cells voq_slice -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.032 -spacing 0.48 -pitch 1.024 -offset 0.256 \
  -starts_with POWER -snap_to_grid
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078} -dont_use_vias M7_M6widePWR1p152
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch {0.078 0.078}
