source flow/common.tcl
load_stage 2_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set macro_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    set macro_top [expr {max($macro_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the mesh with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset [expr {$::env(PDN_M5_PITCH) / 2}]

# M6 straps only in the north band, because the read and write buses take
# the M6 tracks over the macro rows
set band_start [expr {$macro_top + $::env(MACRO_HALO) + 0.5 - $core_bottom}]
set band_straps [expr {int(($core_top - $core_bottom - $band_start) / $::env(PDN_M6_PITCH)) + 1}]
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset $band_start -number_of_straps $band_straps

add_pdn_stripe -grid core -layer M8 -width $::env(PDN_MESH_WIDTH) -spacing $::env(PDN_MESH_SPACING) \
  -pitch $::env(PDN_M8_PITCH) -offset [expr {$::env(PDN_M8_PITCH) / 4}]
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -spacing $::env(PDN_MESH_SPACING) \
  -pitch $::env(PDN_M9_PITCH) -offset [expr {$::env(PDN_M9_PITCH) / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# where no M6 or M7 strap lies, the stack's M6 and M7 pads are as tall as
# its cut rows. every stack of both grids is capped at the same rows on V5,
# V6 and V7 (eight at 0.078 um make a 0.60 um pad against the 0.64 um M6
# width limit), so that no V7 cut lies outside the M7 pad.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $::env(PDN_CUT_PITCH_M5_M8) \
  -max_rows $::env(PDN_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH_M8_M9)

# macros: M5 straps across their M4 supply pins, stacked up to M8
# the core straps run up to the macro edges, so that the rails of the rows
# beside and above a macro still reach them.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $::env(MACRO_MASTER) \
  -halo {0 0 0 0}
add_pdn_stripe -grid macro -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 \
  -pitch $::env(PDN_MACRO_M5_PITCH) -offset [expr {$::env(PDN_MACRO_M5_PITCH) / 2}]
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch $::env(PDN_CUT_PITCH_M5_M8) \
  -max_rows $::env(PDN_STACK_ROWS)

pdngen

save_stage 3_pdn
