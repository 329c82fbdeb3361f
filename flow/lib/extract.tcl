read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, and the extraction would then
# leave every via out. The kit's RC settings give it in kohm a cut; the database takes ohm.
set channel [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set vias 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kohm}]
    incr vias
  }
}
close $channel
if {!$vias} {
  error "EXTRACTION: no via resistance in [file join $::env(PLATFORM_DIR) setRC.tcl]"
}

# EXTRACTION
set model $::env(EXTRACTION_MODEL)
define_process_corner -ext_model_index $model rc$model
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF_FILE)

# The date is blanked, so that the same layout always gives the same file.
set channel [open $::env(SPEF_FILE)]
set spef [read $channel]
close $channel
set channel [open $::env(SPEF_FILE) w]
puts -nonewline $channel [regsub -line {^\*DATE .*$} $spef {*DATE ""}]
close $channel
puts "EXTRACTION: model $model of $::env(EXTRACTION_RULES), resistance of $vias vias, [file size $::env(SPEF_FILE)] bytes"
