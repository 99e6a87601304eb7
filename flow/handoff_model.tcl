# Liberty model of the routed block at one corner

set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# Constraints without a driver on the clock ports
# write_timing_model counts the clock port's driving cell into every arc, so the model would carry
# the buffer that the chip puts ahead of the pin twice. Every other line of the mode's SDC stays.
set file [open $::env(MODEL_SDC)]
set text [read $file]
close $file
set clock_ports [regexp -all -inline -line {^create_clock .*\[get_ports \{([^\}]+)\}\]} $text]
set clock_ports [lmap {line port} $clock_ports { set port }]
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
  puts "handoff-model: FAIL: [llength $clock_ports] clock ports, but $dropped driving cells on them in $::env(MODEL_SDC)"
  exit 1
}
set file [open $::env(CLOCK_SDC) w]
puts -nonewline $file [join $kept "\n"]
close $file
read_sdc $::env(CLOCK_SDC)

set corner $::env(CORNER)
set written $::env(LIB_FILE).written
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $written

# Note at the top of the file
# write_timing_model leaves the derates out of delay arcs and keeps them in check arcs, as the flat
# comparison of the read-back shows.
set file [open $written]
set text [read $file]
close $file
set file [open $::env(LIB_FILE) w]
set sram "their typical Liberty scaled by the kit's cell ratios (scripts/sram_scale.tcl)"
if {[string match tt_* $corner]} {
  set sram "their typical Liberty with a 10% derate"
}
puts $file "/* $::env(DESIGN) at $corner, from $::env(HANDOFF_DB) with its extracted parasitics and the"
puts $file "   functional constraints, clock ports undriven. The arcs through the SRAMs rest on"
puts $file "   $sram, so they are estimates. The delay arcs carry no"
puts $file "   derate and the setup and hold arcs the block's own, so the instance needs the chip's"
puts $file "   -cell_delay derate (the block was closed with 5%). */"
puts -nonewline $file $text
close $file
file delete $written
