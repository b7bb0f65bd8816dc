source [file join [file dirname [info script]] common.tcl]

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
set ::clock_tree_built 1
load_stage 11_eco
set block [ord::get_db_block]

# the sign-off netlist reader refuses a net named like a cell
set clashes {}
set cells [instance_names]
foreach net [$block getNets] {
  if {[dict exists $cells [$net getName]]} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes]} {
  error "final: [llength $clashes] nets are named like cells: [lrange $clashes 0 9]"
}

write_db $final_dir/$design.odb
write_def $final_dir/$design.def

# the routed netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final_dir/$design.v

# parasitics of the routed nets for the hand-off; the kit has one set of rules
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $final_dir/$design.spef

# GDS: the kit's cells and the macros' layouts merged into the routed DEF
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds {}
foreach vt $::env(ASAP7_USE_VT) {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  lappend lefs [glob $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_*.lef]
  lappend gds [glob $platform_dir/gds/asap7sc7p5t_28_${tag}_*.gds]
}
lappend lefs {*}$::env(ADDITIONAL_LEFS)
lappend gds {*}$::env(ADDITIONAL_GDS)
puts [exec $::env(PYTHON_EXE) [file join [file dirname [info script]] gds.py] --def $final_dir/$design.def \
  --lyt $platform_dir/KLayout/asap7.lyt --lef {*}$lefs --gds {*}$gds --allow-empty $::env(GDS_ALLOW_EMPTY) \
  --output $final_dir/$design.gds 2>@1]
