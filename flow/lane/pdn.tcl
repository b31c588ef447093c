# Decode lane power grid

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw M1 and M2 rails under the rows and M5 and M6 straps over the whole lane. The M6 straps are the
# lane's supply pins, where the top's M7 straps land.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 pitch is half the M6 one, so that each rail has a via up every 2.7 um. At 5.4 um the rows
# beside the register files and above the SRAMs dropped 0.8% (run lane-route).
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Cross each register file with its own M5 straps at a fifth of the lane's pitch, which would put only one
# or two over its 8.4 um width. With those alone the drop at the register files was 1.8% (run lane-route).
define_pdn_grid -name regfiles -voltage_domains CORE -macro -instances [lmap inst $regfiles {$inst getName}] \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

# Cross the SRAMs at half the lane's pitch, and join their M4 supply rails to the M5 straps. The macro
# grids keep a halo of 0.5 um only, because at 2 um the lane's straps stopped short of the first rail
# above the SRAMs, which then had no via up.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0.5 0.5 0.5 0.5} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.65
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
