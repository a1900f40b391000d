# oam_egress power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of the top's own areas
# M1 and M2 follow the rows, and M5 and M6 straps feed them in the spine, the channels, the north strip and the
# west block, with M7 straps across them.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Mesh M8 and M9
# Each partition draws about 84 mA, and the top's share of the drop is 11 mV. M8 and M9 carry no signals, and
# the kit allows them at most 2 um wide. M8 is a mesh of 2 um straps, each rail every 6 um. Each rail's M9 is a
# bundle of three 2 um straps across the width of its own 16 um bumps, 40 um apart and offset by half a pitch
# from the other rail's, so that each pad lands only on its own rail. pdngen drops a strap that stands closer
# than about 5 um to one of an earlier pass, so a bundle takes no more than three.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
foreach shift {-7.0 0.0 7.0} {
    add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 18.0 -pitch 40.0 -offset [expr {10.0 + $shift}]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper vias for the deck
# pdngen's default via arrays above M6 break the cut spacing (V6 wants 45 nm, V8 needs the wider pitch to stream
# clean), so each upper connection gets its own cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition grid
# The partitions own M1 to M6, so the top's straps below M7 stop at their halo. Over each partition, M7 stands
# five times as dense as over the top's own areas, each rail every 2.16 um at the widest M7 that the kit allows,
# so that the partition's current reaches its M6 pins within about 1 um of M7. Few signals cross a partition,
# and they keep the tracks between the straps.
# The halo is half a row, so that the top's M5 straps cross the rails of the row below each partition. With 1.08 um
# they stopped 1.6 um short of the partitions, and the top row's VSS rail met no strap between the ends of the
# spine and read 17.5 mV (2.50%, run 016).
define_pdn_grid -name partition -macro -cells $::env(PARTITION_MASTER) -halo {0.27 0.27 0.27 0.27} -voltage_domains CORE
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.54
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch {0.078 0.078}
