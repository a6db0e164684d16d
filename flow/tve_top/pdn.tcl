add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the top's own logic, M7 to M9 across the die for the bumps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 12.5 -offset 2.0
# M8 and M9 carry no signals: at a 6.4 um pitch, the least for a pair, every 16 um bump lies over two or three
# straps of its rail, where 12.5 um left the VSS bumps over one
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins join the M7 straps below M8
define_pdn_grid -name slices -voltage_domains CORE -macro -cells tve_slice -orient {R0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# merge tables: M4 supply pins up to the M5 straps; the halo stays inside the rows' own
# 1.08 um, so the rows beside a table keep their via stacks. Over a table, M5 straps every
# 2.7 um in place of the core's 5.4: on the 8.4 um wide table the core left one strap a
# rail, and route-3 dropped 2.75% on VSS there
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.65
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

# reorder banks: M4 pins up to M5. The core's M8 and M9 straps run over them, which
# puts two or three pairs of M9 straps over each bank
define_pdn_grid -name reorder -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid reorder -layers {M4 M5}
