add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails, M5 and M6 straps
# the M6 straps run to the outline, where they are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# pairs every 3.888 um: the M2 rails are 18 nm wide, and with pairs at
# 7.776 um the cells of the pin channels and the middle band dropped 18 mV
# along them, against the 3.5 mV that the partition's share of the drop
# allows. At 2.592 um the pin channels overflowed M5 by 2,200 and M3 by
# 1,100 after the clock tree.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.888 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# free-list register files: pairs every 1.296 um over the 8.36 um width.
# With the memories' pitch only two pairs crossed its east half, and its
# 8.8 mW came up through 34 vias a net, which dropped 8.3 mV.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.296 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# memories: their M4 supply stripes take M5 straps every 3.888 um, so that
# a narrow register file gets two pairs rather than one; with one, its
# supply dropped 23 mV through the few vias under that pair
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {2.0 2.0 2.0 2.0} -default
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 3.888 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
