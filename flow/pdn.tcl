add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails, straps on M5 to M9, each layer joined only to the next
# one, and M9 shapes as the block's supply pins. M7 straps take about 11%
# of the M7 tracks; their 10 um pitch puts a pair in each bank channel
# (14.6 um between the macro grids), whose M6 straps would otherwise
# reach nothing above (PDN-0179 at a 20 um pitch). M8 and M9 carry no
# signals.
#
# The cuts of V6 and V7 are 32 nm square and must stand 45 nm apart, which
# pdngen's default arrays break, so they are spread to a 78 nm pitch. V8
# takes 114 nm. Stacked vias from M5 to M8 left M6 and M7 pads wider than
# M6 allows (640 nm) and V7 without its M7 enclosure, so the grid has an
# M7 layer of its own instead.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# The SRAM supply pins run across the macro on M4. The core grid stops at
# the macro, so the macro grid carries straps of M5 to M7 over it and joins
# them to the M8 straps above. M6 is the only horizontal signal layer over
# the macro row, so its straps there stand at four times the core pitch.
# The drop along an M5 strap between them stays near 2.4 mV (2.65 mA a
# macro over three straps, 3.9 ohm/um).
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 2.9
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.078
