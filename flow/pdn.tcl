# Power grid: M1/M2 rails, M5-M7 straps clear of the keep-out, M8-M9 mesh over the whole block
source [file join [file dirname [info script]] common.tcl]

open_stage 2_1_floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
# M8 and M9 straps keep 1.2 um between nets, since edges over 1 um long need 1 um of space.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 10.8 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 10.8 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts the V6 cuts 34 nm apart, under the 45 nm that the rules ask for.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array breaks the M8/M9 rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 bars, joined from the M5 straps that cross them. No halo: with one,
# the rail of the row beside a bank lost its via stacks and fed its cells along the rail.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 2_2_pdn
