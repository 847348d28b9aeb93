# ==========================================================================
# pdn.tcl  -  PWB power grid from M1 rails to M9 pins
# ==========================================================================

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The budget is 15.75 mV a rail (2.5% of 0.63 V) for about 75 mA: 32 mW in
# the macros, two thirds of it in the park columns, and about 15 mW of
# logic. Fed from the M9 straps, a placed trial with that power estimate
# dropped 3.8 mV at the park macros and 2.4 mV at the cells. M8 and M9 carry
# no signals, and halving their pitch to 10.8 um more than halved the drop.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.80 -offset 4.000

# Cut pitches of 0.078 on V6 and 0.114 on V8 keep the via arrays within the
# kit's cut spacing, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------

# The fakeram supply pins are thin M4 bars across the macro, so M5 straps
# cross them every 1.08 um and join them to the core M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -grid_over_boundary \
  -cells {fakeregfile_128x64 fakeram7_256x34 fakeram_256x64} \
  -orient {R0 MY} -halo {1.08 0.54 1.08 0.54}

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.540

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# --------------------------------------------------------------------------
# M8 and M9 resistance
# --------------------------------------------------------------------------

# The platform gives these layers no resistance, which stops the drop
# analysis (PSM-0021). The values are the extraction rules' at minimum width
# and are stored with the technology in the database.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
