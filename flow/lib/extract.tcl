# ----------------------------------------------------------------------------
# extract.tcl : routed parasitics for timing, by OpenRCX
# ----------------------------------------------------------------------------

set kit_dir $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Layout
# ============================================================================

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ============================================================================
# Cut resistance
# ============================================================================

# The technology LEF gives the cuts no resistance. They take the kit's
# values in ohms, from its wire settings in kilohms. V9 has none there and
# takes V8's, which only the supply straps use.
set channel [open $kit_dir/setRC.tcl]
set cut_ohms {}
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    dict set cut_ohms $cut [expr {$kilohms * 1000.0}]
  }
}
close $channel
if {![dict exists $cut_ohms V8]} {
  error "extract: $kit_dir/setRC.tcl gives no resistance for V8"
}
dict set cut_ohms V9 [dict get $cut_ohms V8]

set tech [ord::get_db_tech]
dict for {cut ohms} $cut_ohms {
  [$tech findLayer $cut] setResistance $ohms
}

# ============================================================================
# Extraction
# ============================================================================

# The kit has one model of its extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
