# Top grid: band rails and straps up to M6, a mesh on M8 and M9 over the whole strip, partitions joined from M9
set partitions {qr_slice vector_partition}

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Wider cut pitches than the defaults, which the kit's via spacing rules refuse above M6
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each partition's M6 supply pins meet the M9 straps that cross it.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.114}
