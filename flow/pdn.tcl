# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps for 3% per rail at TT (21 mV of 0.70 V). The block draws
# about 0.14 A per rail: 41 mW in the macros (5 mW each 256x256, 2 mW each
# other) and about 60 mW of logic over some 36,000 um2, or 2.4 uA/um2. A rail
# serves 0.27 um of rows, so it carries 0.65 uA per um, and M1 and M2 in
# parallel give 0.028 ohm/um. Fed from both ends by M5 straps at pitch p, it
# drops i r p^2 / 8, under 1 uV at p = 10.8 um. An M5 strap (0.12 um, about
# 4 mohm/um) carries 0.3 mA between M6 crossings 10.8 um apart and drops
# under 2 uV there; a 256x256 (7 mA over three M5 straps) gives the same. The
# M7 straps at 21.6 um are the supply pins and are fed along their length.
# This estimate leaves out the vias and the macro currents' crowding, and
# sign-off measured 2.0 to 2.1% on the routed block (layout R6), so the level
# above keeps the rest of the 3%.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts apart, since the default array breaks the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Strap the register files on M5 across their M4 rails. They are 8.36 um
# wide, so the core's M5 straps at 10.8 um cross each at most once, and one
# of them dropped 4.7% in the sign-off IR check of run R5.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 MY} \
  -halo {0 0 0 0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

# Reach the other macros' M4 rails from the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0 0 0 0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
