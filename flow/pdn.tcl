# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, block supply pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# the M6 straps lie at 0.513 um plus whole pitches above the base's core edge; a core whose lower edge lies
# pdn_frame_shift um higher (the strip revision) counts the offset from there
set m6_offset [expr {0.513 - ([info exists pdn_frame_shift] ? $pdn_frame_shift : 0.0)}]
set m6_offset [expr {$m6_offset - 5.4 * floor($m6_offset / 5.4)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [format %.3f $m6_offset]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts closer than the deck allows, so the pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# the M5 straps cross the macros' M4 supply bars
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
