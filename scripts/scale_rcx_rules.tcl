# Copy of extraction rules with the capacitance of some metals scaled: tclsh scale_rcx_rules.tcl FROM TO SCALE METAL..
#
# METAL counts routing layers from the bottom as the rules do, so li1 is 1 and met1 to met3 are 2 to 4.
# Each data row of a capacitance table reads distance, coupling, ground and resistance. We scale the
# coupling to the neighbouring wire and the ground column, which holds the area and fringe capacitance
# to the layers below and above, in every table of the named metals (OVER, UNDER, DIAGUNDER and
# OVERUNDER), because the kit update raises the whole capacitance of those metals' wires. Resistance
# and the RESOVER tables, which hold resistance alone, stay as they are. Tables of the other metals
# are left alone too, so a met4 wire over met3 keeps its old value.

lassign $argv source target scale
set metals [lrange $argv 3 end]
if {$target eq "" || ![string is double -strict $scale] || [llength $metals] == 0} {
  puts stderr "usage: tclsh scale_rcx_rules.tcl FROM TO SCALE METAL.."
  exit 1
}

set file [open $source]
set lines [split [read $file] "\n"]
close $file
if {![string match "Extraction Rules for OpenRCX*" [lindex $lines 0]]} {
  puts stderr "scale-rcx-rules: $source is no OpenRCX rules file"
  exit 1
}

set scaled [dict create]
foreach metal $metals {
  dict set scaled $metal 0
}
set output {}
set metal ""
set in_table 0
foreach line $lines {
  if {[regexp {^Metal ([0-9]+) ([A-Z]+)} $line -> number kind]} {
    set metal [expr {$number in $metals && $kind ne "RESOVER" ? $number : ""}]
  } elseif {[string match "DIST count*" $line]} {
    set in_table 1
  } elseif {[string match "END DIST*" $line]} {
    set in_table 0
  } elseif {$in_table && $metal ne ""} {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
      puts stderr "scale-rcx-rules: unexpected row in a table of metal $metal: $line"
      exit 1
    }
    lassign $line distance coupling ground resistance
    set line [format "%s %g %g %s" $distance [expr {$coupling * $scale}] [expr {$ground * $scale}] $resistance]
    dict incr scaled $metal
  }
  lappend output $line
}

# Every metal named must have had tables
dict for {metal rows} $scaled {
  if {$rows == 0} {
    puts stderr "scale-rcx-rules: no capacitance table of metal $metal in $source"
    exit 1
  }
}

# The clock check and the kit-update check can make the same copy at once, so each writes its own
# scratch file and the rename decides.
file mkdir [file dirname $target]
set scratch $target.[pid].new
set file [open $scratch w]
puts -nonewline $file [join $output "\n"]
close $file
file rename -force $scratch $target
puts "scale-rcx-rules: $target, capacitance x$scale on metals [join [lmap {metal rows} $scaled {format "%s (%d rows)" $metal $rows}] {, }]"
