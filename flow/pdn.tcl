source [file join [file dirname [info script]] common.tcl]

load_stage 3_macros

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER) -starts_with POWER
foreach layer {M1 M2} {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach {layer width spacing pitch offset} $::env(PDN_STRAPS) {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach {lower upper cut_pitch} $::env(PDN_CONNECTS) {
  if {$cut_pitch eq "-"} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Memories: their M4 supply pins meet M5 straps of their own, closer than the
# core's, since a memory draws several times the current of the cells around
# it and the core's straps cross it only once or twice.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(PDN_MEMORY_CELLS) -halo $::env(MACRO_HALO)
foreach {layer width spacing pitch offset} $::env(PDN_MEMORY_STRAPS) {
  add_pdn_stripe -grid memories -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# partitions: their M6 supply pins meet the top's M7 straps
if {[info exists ::env(PARTITION_MASTER)]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(PARTITION_MASTER) -halo 0
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $::env(PDN_PARTITION_CUT_PITCH)
}

pdngen
set_aside_channel_rows

save_stage 4_pdn
