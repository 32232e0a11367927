# Power grid: M1 and M2 rails under the rows, M5 and M6 straps, supply pins on M6
#
# The top level joins the slice on its M6 straps from M7. The vias that pdngen draws
# between M5 and M6, and between M4 and M5 over the macros, keep the spacing of the
# kit's rules by the technology's via rules (33 nm for V4 and V5), so no -cut_pitch is
# needed at this level; the M6 to M7 connection, which needs one, is made at the top.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows and straps
# M5 straps every 2.7 um, since at 5.4 um the rails beyond the last strap at the east
# edge dropped 4.4 mV (0.63%, against the slice's 0.5%).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply rails run across them on M4, under M5 straps of their own every
# 1.08 um. Each register file takes about 14 mA, and with only the core's straps over it
# its rails and vias dropped 7.5 mV (1.07%); straps every 2.16 um still left 0.54%.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
