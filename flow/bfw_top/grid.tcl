# Top grid: band rails and straps up to M6, a mesh on M8 and M9 over the whole strip, partitions joined from M9
set partitions {qr_slice vector_partition}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.7

# M9: a VSS and VDD pair every 12.5 um, and a strap of each net beside the middle of each partition
set m9_pitch 12.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $m9_pitch -offset 5.0
lassign [core_box] core_left core_bottom core_right core_top
set m9_straps {}
for {set x [expr {$core_left + 5.0}]} {$x + 3.4 <= $core_right} {set x [expr {$x + $m9_pitch}]} {
  lappend m9_straps [list VSS $x] [list VDD [expr {$x + 2.6}]]
}

# The drop analysis feeds a partition at the middle of each of its M6 supply pins, and an M6 pin carries
# 1.3 ohm a micron, so each net's join must stand within about 1.5 um of the middle: a VDD strap west of
# it and a VSS strap east of it, each where its own net has none that near and the other net's straps
# stay 1 um away. Both go in one stripe, since the grid generator drops a strap of a stripe of its own
# that stands only 1 um from another.
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $partitions [[$inst getMaster] getName]] < 0} { continue }
  set box [$inst getBBox]
  set middle [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set nets {}
  foreach {net x} [list VDD [expr {$middle - 1.3}] VSS [expr {$middle + 1.3}]] {
    set free 1
    foreach strap $m9_straps {
      lassign $strap other position
      if {$other eq $net && abs($position - $middle) < 2.6} { set free 0 }
      if {$other ne $net && abs($position - $x) < 2.6} { set free 0 }
    }
    if {$free} { lappend nets $net }
  }
  if {$nets eq {VDD VSS}} {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 25.0 -starts_with POWER \
      -offset [expr {$middle - 1.3 - $core_left}] -number_of_straps 1
  } elseif {$nets eq {VDD}} {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 25.0 -nets VDD \
      -offset [expr {$middle - 1.3 - $core_left}] -number_of_straps 1
  } elseif {$nets eq {VSS}} {
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 25.0 -nets VSS \
      -offset [expr {$middle + 1.3 - $core_left}] -number_of_straps 1
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than the defaults, which the kit's via spacing rules refuse above M6. The M6 to M9
# stacks keep to one column of cuts, since their M7 landing is horizontal and at most 640 nm wide (M7.W.2):
# four columns under a 1.6 um strap made it 1.39 um. The M9 pitch was halved to make up the cuts.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each partition's M6 supply pins meet the M9 straps that cross it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.114} -max_columns 1
