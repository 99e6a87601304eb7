# Clock gate clones of a routed layout against their originals in the scan-swapped netlist

set tree_port clk_core
set test_port scan_en
set failures {}

proc fail_now {message} {
  puts "check-clones: FAIL: $message"
  exit 1
}

foreach name {START_DB CLONE_DB CLONE_LIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail_now "no readable file for $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}

# Clone list
# Fields are split on white space, never as Tcl lists, since the names carry escaped brackets.
set clone_lines {}
set file [open $::env(CLONE_LIST)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    fail_now "$::env(CLONE_LIST) line $number has [llength $fields] fields, not instance, original and region: $line"
  }
  lappend clone_lines $fields
}
close $file
if {[llength $clone_lines] == 0} {
  fail_now "$::env(CLONE_LIST) lists no gate"
}

proc registers {count} {
  return [expr {$count == 1 ? "1 register" : "$count registers"}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Cell kinds
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {__s?dlclkp_[0-9]+$} $name]} {
    return gate
  }
  if {[$master isSequential]} {
    return register
  }
  if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|lpflow_clkbufkapwr)_[0-9]+$} $name]} {
    return buffer
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv|lpflow_clkinvkapwr)_[0-9]+$} $name]} {
    return inverter
  }
  return logic
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] in {SIGNAL CLOCK}} {
      return $iterm
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Walk from a net toward its source through buffers and inverters. Returns the nets passed, each
# with the inversions between it and the start, the cell or port where the walk stopped (kind,
# name and object) and the inversions there.
proc source_of {net} {
  set path {}
  set inversions 0
  while {1} {
    lappend path [list [plain [$net getName]] $inversions]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $path [list port [plain [$bterm getName]] NULL] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list $path [list undriven [plain [$net getName]] NULL] $inversions]
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    set input [signal_pin $inst INPUT]
    if {$kind ni {buffer inverter} || $input eq "NULL" || [$input getNet] eq "NULL" || [llength $path] > 100} {
      return [list $path [list $kind [plain [$inst getName]]/[[$driver getMTerm] getName] $inst] $inversions]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [$input getNet]
  }
}

# Load pins behind a net, through buffers and inverters. Cells whose outputs drive nothing, such as
# loads that antenna repair hangs on a clock net, are left out.
proc drives_anything {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

proc sinks_of {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind in {buffer inverter}} {
        set output [signal_pin $inst OUTPUT]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
        continue
      }
      if {$kind eq "logic" && ![drives_anything $inst]} {
        continue
      }
      dict set sinks [plain [$inst getName]]/[[$iterm getMTerm] getName] 1
    }
  }
  return [dict keys $sinks]
}

# Clock source of a gate, through any gates ahead of it
proc clock_root {inst} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [pin_net $inst CLK]
    if {$net eq "NULL"} {
      return {unconnected CLK}
    }
    lassign [source_of $net] path stop
    if {[lindex $stop 0] ne "gate"} {
      return [lrange $stop 0 1]
    }
    set inst [lindex $stop 2]
  }
  return {gate loop}
}

# Groups of the pre-clone netlist
read_db $::env(START_DB)
set block [ord::get_db_block]
set enable {}
set root {}
set group {}
set owner {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "gate"} {
    continue
  }
  set name [plain [$inst getName]]
  set net [pin_net $inst GATE]
  dict set enable $name [expr {$net eq "NULL" ? "" : [$net getName]}]
  dict set root $name [clock_root $inst]
  set net [pin_net $inst GCLK]
  set sinks [expr {$net eq "NULL" ? {} : [sinks_of $net]}]
  dict set group $name $sinks
  foreach sink $sinks {
    dict set owner $sink $name
  }
}
if {[dict size $group] == 0} {
  fail_now "no clock gate in $::env(START_DB)"
}
puts "check-clones: [dict size $group] gates in $::env(START_DB)"

# Routed layout
ord::clear
read_db $::env(CLONE_DB)
set block [ord::get_db_block]
set routed_gates {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "gate"} {
    dict set routed_gates [plain [$inst getName]] $inst
  }
}
puts "check-clones: [dict size $routed_gates] gates in $::env(CLONE_DB), [llength $clone_lines] lines in $::env(CLONE_LIST)"

set clones_of {}
set listed {}
set repeated {}
foreach fields $clone_lines {
  lassign $fields instance original region
  if {[dict exists $listed [plain $instance]]} {
    dict lappend repeated [plain $original] [plain $instance]
    continue
  }
  dict lappend clones_of [plain $original] [list $instance $region]
  dict set listed [plain $instance] 1
}

# Every clone against its original
set total_gates 0
set total_sinks 0
foreach original [dict keys $clones_of] {
  set reasons {}
  set clones [dict get $clones_of $original]
  if {[dict exists $repeated $original]} {
    lappend reasons "listed more than once: [join [dict get $repeated $original] {, }]"
  }
  if {![dict exists $group $original]} {
    lappend failures $original
    puts "clones $original [llength $clones] registers 0 FAIL no such gate in $::env(START_DB)"
    continue
  }
  set expected_net [$block findNet [dict get $enable $original]]
  set expected_enable [plain [dict get $enable $original]]
  lassign [dict get $root $original] root_kind expected_port
  if {$root_kind ne "port"} {
    lappend reasons "original clocked from $root_kind $expected_port in $::env(START_DB)"
  }
  set members {}
  foreach sink [dict get $group $original] {
    dict set members $sink 1
  }
  set reached {}
  set foreign {}
  set doubled {}
  set names {}

  # A region can hold several parts of a group, each with a gate named ORIGINAL_REGION_PART
  foreach clone $clones {
    lassign $clone instance region
    set name [plain $instance]
    set prefix "${original}_${region}_"
    set part [string range $name [string length $prefix] end]
    if {$name ne $original && !([string first $prefix $name] == 0 && [string is digit -strict $part])} {
      lappend reasons "$name is named after neither its original nor its region $region"
    }
    if {[dict exists $names $name]} {
      lappend reasons "$name listed twice"
    }
    dict set names $name 1
    if {![dict exists $routed_gates $name]} {
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} {
        lappend reasons "$name missing"
      } else {
        lappend reasons "$name is a [[$inst getMaster] getName], not a clock gate"
      }
      continue
    }
    set inst [dict get $routed_gates $name]
    if {![regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend reasons "$name is a [[$inst getMaster] getName], not an sdlclkp"
    }
    incr total_gates

    # Enable
    set net [pin_net $inst GATE]
    if {$net eq "NULL"} {
      lappend reasons "$name GATE unconnected"
    } else {
      lassign [source_of $net] path stop inversions
      set found 0
      foreach step $path {
        if {[lindex $step 0] eq $expected_enable && [lindex $step 1] % 2 == 0} {
          set found 1
        }
      }
      if {$expected_net ne "NULL"} {
        lassign [source_of $expected_net] expected_path expected_stop expected_inversions
        if {[lrange $stop 0 1] eq [lrange $expected_stop 0 1] && $inversions % 2 == $expected_inversions % 2} {
          set found 1
        }
      }
      # Timing repair may rebuild the enable's logic after the clones are made; a clone then
      # passes on the routed original's own enable, whose logic the equivalence check proves.
      if {[dict exists $routed_gates $original] && [pin_net [dict get $routed_gates $original] GATE] ne "NULL"} {
        lassign [source_of [pin_net [dict get $routed_gates $original] GATE]] original_path original_stop original_inversions
        if {[lrange $stop 0 1] eq [lrange $original_stop 0 1] && $inversions % 2 == $original_inversions % 2} {
          set found 1
        }
      }
      if {!$found} {
        lappend reasons "$name GATE on [lindex $path end 0], not $expected_enable"
      }
    }

    # Test enable
    set net [pin_net $inst SCE]
    if {$net eq "NULL"} {
      lappend reasons "$name SCE unconnected"
    } else {
      lassign [source_of $net] path stop inversions
      if {[lrange $stop 0 1] ne [list port $::test_port] || $inversions % 2 != 0} {
        lappend reasons "$name SCE from [join [lrange $stop 0 1]][expr {$inversions % 2 ? { inverted} : {}}], not $::test_port"
      }
    }

    # Clock
    set net [pin_net $inst CLK]
    if {$net eq "NULL"} {
      lappend reasons "$name CLK unconnected"
    } else {
      lassign [source_of $net] path stop inversions
      if {[lrange $stop 0 1] ne [list port $expected_port]} {
        lappend reasons "$name CLK from [join [lrange $stop 0 1]], not the $expected_port tree"
      } elseif {$inversions % 2 != 0} {
        lappend reasons "$name CLK inverted"
      }
    }

    # Registers
    set net [pin_net $inst GCLK]
    set sinks [expr {$net eq "NULL" ? {} : [sinks_of $net]}]
    if {[llength $sinks] == 0} {
      lappend reasons "$name reaches no register"
    }
    foreach sink $sinks {
      if {[dict exists $reached $sink]} {
        lappend doubled $sink
      }
      dict set reached $sink 1
      if {![dict exists $members $sink]} {
        set other [expr {[dict exists $owner $sink] ? [dict get $owner $sink] : "no gate"}]
        lappend foreign "$sink ($other) on $name"
      }
    }
  }

  set lost {}
  foreach sink [dict get $group $original] {
    if {![dict exists $reached $sink]} {
      lappend lost $sink
    }
  }
  if {[llength $foreign] > 0} {
    lappend reasons "[registers [llength $foreign]] of another group: [join [lrange $foreign 0 2] {, }]"
  }
  if {[llength $doubled] > 0} {
    lappend reasons "[registers [llength $doubled]] on two clones: [join [lrange $doubled 0 2] {, }]"
  }
  if {[llength $lost] > 0} {
    set size [llength [dict get $group $original]]
    lappend reasons "[llength $lost] of $size registers on no clone: [join [lrange $lost 0 2] {, }]"
  }
  set count [dict size $reached]
  incr total_sinks $count
  if {[llength $reasons] > 0} {
    lappend failures $original
    puts "clones $original [llength $clones] registers $count FAIL [join $reasons {; }]"
  } else {
    puts "clones $original [llength $clones] registers $count PASS"
  }
}

# Gates without a line
foreach original [dict keys $group] {
  if {[dict get $root $original] eq [list port $tree_port] && ![dict exists $clones_of $original]} {
    lappend failures $original
    puts "clones $original 0 registers [llength [dict get $group $original]] FAIL no line in the clone list"
  }
}
dict for {name inst} $routed_gates {
  if {[clock_root $inst] eq [list port $tree_port] && ![dict exists $listed $name]} {
    lappend failures $name
    set net [pin_net $inst GCLK]
    set count [expr {$net eq "NULL" ? 0 : [llength [sinks_of $net]]}]
    puts "clones $name 0 registers $count FAIL gate of $::env(CLONE_DB) without a line in the clone list"
  }
}

if {[llength $failures] > 0} {
  puts "check-clones: FAIL: [llength $failures] failures over [dict size $clones_of] originals: [join [lrange $failures 0 4] {, }]"
  exit 1
}
puts "check-clones: PASS: [dict size $clones_of] originals, $total_gates gates, $total_sinks registers"
