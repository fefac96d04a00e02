# Slice power grid
# The top's cells take their supply from M1 and M2 rails under the rows,
# joined straight up to M7 straps. Over the partitions a finer M7 grid of
# its own lands on their M6 supply pins. M8 and M9 are for power alone: M8
# spreads the current across the die and M9 carries it from the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file join [file dirname [info script]] bumps.tcl]

# The kit's technology LEF gives M8 and M9 no resistance, which stops the
# drop analysis. Both get 0.4 ohm a square, the figure of a thin M9, and
# later sessions read it from the database.
foreach layer {M8 M9} {
  [[ord::get_db_tech] findLayer $layer] setResistance 0.4
}

# Rows and straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
# M8 is as thin as M7 here and carries the current sideways from the bump
# columns, 50 um apart, so it is as dense as its 2 um width limit and the
# 1 um spacing of wide metal allow.
add_pdn_stripe -grid core -layer M8 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 3.0
# Three M9 straps of each rail under each column of its bumps, all within
# the pad. The offset places a strap's centre line, not its edge, and the
# first strap of a pair is ground unless told otherwise, which put VSS under
# the VDD bumps. Straps 3 um apart were dropped by the grid builder, so they
# stand 5 um apart.
lassign [dict get $::bump_origin VDD] vdd_x
lassign [dict get $::bump_origin VSS] vss_x
foreach offset $::bump_strap_offsets {
  add_pdn_stripe -grid core -layer $::bump_layer -width $::bump_strap -pitch $::bump_pitch \
    -spacing [expr {$vss_x - $vdd_x - $::bump_strap}] -offset [expr {$vdd_x + $offset}] -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to M7 keep their V6 cuts 46 nm apart, which the
# kit's deck asks for (V6.S.1-2-3), and not the 34 nm of the default array.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Denser cut arrays than these break the via spacing rules of the kit.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps across the whole block, 5.4 um apart a
# rail. The drop analysis draws a partition's whole current from the point
# of each pin above its centre, so the M7 straps over it stand 2.16 um apart
# a rail, and no point of a pin is more than about a micron from a via. This grid
# replaces the core's M7 over the partitions, where the top's signals keep
# half of M7.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {llc_bank llc_ctrl}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}
