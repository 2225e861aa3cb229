# carpo_md power grid: M1/M2 rails, M5/M6 straps, M7 across the engines

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the M7 straps
# M7 runs across the whole die, over the engines too, and is the top's supply
# pin layer. pdngen's own M6-M7 vias stand too close for the spacing rule, so
# the cuts get a wider pitch.
set m6_m7_cut_pitch {0.078 0.078}
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 pairs stand off the engines' east edge. At an offset of 2.0 the
# pair at 164.1 um lay across the edge of the 144.18 um strip, and detailed
# routing stuck at 66 violations between the engines' east pins and the
# pair's vias (layout of f5c2aad); at 3.5 the edge is 1.2 um short of it.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

proc block_masters {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]] && [$master getName] ni $names} {
      lappend names [$master getName]
    }
  }
  return $names
}

# Engines
# Their supply pins are M6 straps; the M7 straps above drop vias onto them.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells [block_masters $::env(ENGINE_NAME)] \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMs
# Their supply pins are M4 rails across the whole macro. The M5 straps of the
# core grid run over them and drop vias there.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [block_masters fake*] \
  -halo {2.0 1.08 2.0 1.08} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}
