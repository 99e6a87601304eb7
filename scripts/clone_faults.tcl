# Bad inputs for the clone check, one fault a run (FAULT=enable or register)

proc fail_now {message} {
  puts "clone-faults: $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Lane gate lines of the clone list, true clones first
set clones {}
set kept {}
set file [open $::env(CLONE_LIST)]
foreach line [split [read $file] "\n"] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3 || [string index $line 0] eq "#"} {
    continue
  }
  lassign $fields instance original
  if {![regexp {u_clock_gate\.u_cell$} $original]} {
    continue
  }
  if {$instance eq $original} {
    lappend kept $fields
  } else {
    lappend clones $fields
  }
}
close $file
set lines [concat $clones $kept]
if {[llength $lines] < 2} {
  fail_now "fewer than two lane gate lines in $::env(CLONE_LIST)"
}

read_db $::env(CLONE_DB)
set block [ord::get_db_block]
lassign [lindex $lines 0] instance original
set gate [$block findInst $instance]
if {$gate eq "NULL"} {
  fail_now "no gate $instance in $::env(CLONE_DB)"
}

switch $::env(FAULT) {
  enable {
    # The clone takes lane_en alone, without the lane clear's lane_en_delayed
    if {![regexp {g_lane\\?\[([0-9]+)\\?\]} $original -> lane]} {
      fail_now "no lane number in $original"
    }
    set lane_enable [$block findNet "u_csr_block.lane_en\\\[$lane\\\]"]
    if {$lane_enable eq "NULL"} {
      fail_now "no net u_csr_block.lane_en\[$lane\] in $::env(CLONE_DB)"
    }
    set pin [$gate findITerm GATE]
    puts "clone-faults: [plain $instance] GATE moves from [plain [[$pin getNet] getName]] to u_csr_block.lane_en\[$lane\]"
    $pin disconnect
    $pin connect $lane_enable
  }
  register {
    # A flop of the clone moves onto the gate of another lane
    set other ""
    foreach fields [lrange $lines 1 end] {
      if {[lindex $fields 1] ne $original} {
        set other [$block findInst [lindex $fields 0]]
        break
      }
    }
    if {$other eq "" || $other eq "NULL"} {
      fail_now "no gate of another lane in $::env(CLONE_DB)"
    }

    # First flop behind the clone, through the clock buffers
    set net [[$gate findITerm GCLK] getNet]
    set register NULL
    while {$register eq "NULL" && $net ne "NULL"} {
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        if {[regexp {__s?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
          set register $iterm
          break
        }
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
          set output [$inst findITerm X]
        } elseif {[regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
        } else {
          continue
        }
        if {[$output getNet] ne "NULL"} {
          set next [$output getNet]
        }
      }
      set net $next
    }
    if {$register eq "NULL"} {
      fail_now "no flop found behind [plain $instance]"
    }
    set target [[$other findITerm GCLK] getNet]
    puts "clone-faults: [plain [[$register getInst] getName]] moves from [plain $instance] to [plain [$other getName]]"
    $register disconnect
    $register connect $target
  }
  default {
    fail_now "unknown FAULT $::env(FAULT)"
  }
}
write_db $::env(FAULT_DB)
