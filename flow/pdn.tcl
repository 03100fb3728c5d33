# Power grid of tcu: M1/M2 rails, M5/M6 straps over cells and macros, and an M8/M9 mesh that
# carries no signals

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the M9 straps, which are fed at both ends on the north and south edges
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 is the only horizontal signal layer over the macros, so its straps stand at twice the
# pitch of the M5 straps.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Unbounded, the stack from M6 to M9 draws M7 pads as wide as the M9 strap, over the deck's
# 0.64 um for M7, so each stack keeps to four columns. Five would leave M8 pads of 0.51 um,
# which the deck holds 500 nm from the other supply's M8 strap. The kit's bar cuts on V6 stand
# 34 nm apart and pdngen's default arrays on V6 to V8 are also too close for the deck, so the
# stack takes square cuts at an explicit pitch.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4 \
    -dont_use_vias M7_M6widePWR1p152

# M8 mesh
# M8 runs parallel to M6, so pdngen would take the whole core for an unconnected channel of M6
# if M8 stood in the same grid. It gets a grid of its own, joined to M9.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their supply pins on M4 reach the M5 straps that cross them.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}
