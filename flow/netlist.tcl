set place_dir $::env(PLACE_DIR)
read_db $place_dir/8_detail_place.odb

# physical-only masters: taps, fill, decaps and end caps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: [llength $physical] physical-only masters left out"

write_verilog -remove_cells $physical $place_dir/8_detail_place.v
