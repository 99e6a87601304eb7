# Output tables of a block model as write_timing_model lays it out, one attribute a line

# Axes of each lu_table_template: name -> {variable_1 NAME index_1 {VALUES} ..}
proc liberty_templates {lines} {
  set templates {}
  set name ""
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\w+)\) \{} $line -> name]} {
      dict set templates $name {}
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^\s*variable_(\d) : (\w+);} $line -> axis variable]} {
      dict set templates $name variable_$axis $variable
    } elseif {[regexp {^\s*index_(\d)\("([^"]*)"\);} $line -> axis values]} {
      dict set templates $name index_$axis [split $values ,]
    } elseif {[regexp {^\s*\}} $line]} {
      set name ""
    }
  }
  return $templates
}

# Every delay and transition table on a load axis of the output pins, one dict each: pin, related,
# edge (rise for rising_edge, empty on an arc that no clock edge starts), early (1 in the group with an
# sdf_cond), kind (cell_rise, rise_transition ..), template, first and last (line numbers of the
# table), variables (its axes in order), loads and slews (the slews empty on a transition table). An
# index inside the table wins over its template's.
proc liberty_output_tables {lines} {
  set templates [liberty_templates $lines]
  set tables {}
  set pin ""
  set output 0
  set table ""
  set number -1
  foreach line $lines {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
      set output 0
      set table ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
      set output [expr {$direction eq "output"}]
    } elseif {!$output} {
      continue
    } elseif {[regexp {^\s*timing\(\) \{} $line]} {
      set group [dict create pin $pin related "" edge "" early 0]
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      dict set group related $related
    } elseif {[regexp {^\s*timing_type : (rising|falling)_edge;} $line -> edge]} {
      dict set group edge [string map {rising rise falling fall} $edge]
    } elseif {[regexp {^\s*sdf_cond : } $line]} {
      dict set group early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{} $line -> kind template]} {
      set axes {}
      if {[dict exists $templates $template]} {
        set axes [dict get $templates $template]
      }
      set table [dict merge $group [dict create kind $kind template $template first $number axes $axes]]
    } elseif {$table ne "" && [regexp {^\s*index_(\d)\("([^"]*)"\);} $line -> axis values]} {
      dict set table axes index_$axis [split $values ,]
    } elseif {$table ne "" && [regexp {^\s*\}} $line]} {
      dict set table last $number
      set axes [dict get $table axes]
      set variables {}
      set loads {}
      set slews {}
      for {set axis 1} {[dict exists $axes variable_$axis]} {incr axis} {
        set variable [dict get $axes variable_$axis]
        lappend variables $variable
        switch $variable {
          total_output_net_capacitance { set loads [dict get $axes index_$axis] }
          input_net_transition { set slews [dict get $axes index_$axis] }
        }
      }
      if {[llength $loads]} {
        lappend tables [dict merge [dict remove $table axes] [dict create variables $variables loads $loads slews $slews]]
      }
      set table ""
    }
  }
  return $tables
}

# Every load on an axis of the named cell's tables, in the first of the Liberty files that has the
# cell: the points where its delay bends
proc liberty_cell_loads {files cell} {
  foreach path $files {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -indices "\\n\\s*cell\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $cell]\"?\\s*\\)" $text start]} continue
    set variables {}
    foreach {-> name body} [regexp -all -inline {lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} \
      [string range $text 0 [lindex $start 0]]] {
      foreach {-> axis variable} [regexp -all -inline {variable_(\d)\s*:\s*"?(\w+)"?} $body] {
        dict set variables $name $axis $variable
      }
    }
    set end [string length $text]
    if {[regexp -indices -start [lindex $start 1] {\n\s*cell\s*\(} $text next]} {
      set end [lindex $next 0]
    }
    set loads {}
    set template ""
    foreach line [split [string range $text [lindex $start 0] $end] "\n"] {
      if {[regexp {^\s*\w+\s*\(\s*"?(\w+)"?\s*\)\s*\{} $line -> name]} {
        set template $name
      } elseif {[regexp {^\s*index_(\d)\s*\(\s*"([^"]*)"} $line -> axis values] && [dict exists $variables $template $axis]
        && [dict get $variables $template $axis] eq "total_output_net_capacitance"} {
        foreach value [split $values ,] {
          dict set loads [expr {double([string trim $value])}] 1
        }
      }
    }
    return [lsort -real [dict keys $loads]]
  }
  return {}
}
