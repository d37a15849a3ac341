# GLOBAL CONNECTIONS

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# M8 and M9 carry power only, and the block's supply pins are the M9 straps.
# M7 to M9 repeat every 5.4 and 10.8 um, half the usual pitch, because each
# SRAM draws about 8 mW and fed through a single M7 and M8 strap it sat at 3.0%
# of drop against a limit of 3%.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# The deck wants wider spacing between V6 and between V8 cuts than the
# technology LEF gives pdngen, so these two connections get a cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID

# The SRAM supply pins are M4 bars across the full width. Five M5 strap pairs
# sit in the middle of the 8.36 um width, 1.3 um clear of either edge, so that
# pin escapes can climb to M5 beside the pin edge in either orientation. The
# middle pair straddles the macro's centre, where the drop analysis feeds its
# current, and the wider straps take four cuts to M6. Three narrow pairs at
# 2.7 um left 3.3% of drop at the SRAMs.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}

add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.2 -pitch 1.28 -offset 1.412 \
  -number_of_straps 5

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
