# Power grid on IHP SG13G2

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Cell rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins

# Straps on TopMetal1 alone, which leaves TopMetal2 to the chip
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.45

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
