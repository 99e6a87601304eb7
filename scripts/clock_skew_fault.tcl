# Bad input for the clock check: clk_core's skew at ss just over the release limit and under the old one
#
# The leaf driver of the latest register, or failing that a driver further up its path, becomes a
# weaker cell of the same kind. We try each size and keep the one whose skew lands nearest the middle
# of the window, so that the fault stays inside it when the tree changes. Nets and their parasitics
# stay as they are, so the layout's own SPEF still fits.

set window_low 0.275
set window_high 0.295
set window_middle [expr {($window_low + $window_high) / 2}]

proc fail_now {message} {
  puts "clock-skew-fault: $message"
  exit 1
}

foreach name {CLOCK_DB CORNER_SPEF SDC_FILE} {
  if {![file readable $::env($name)]} {
    fail_now "no file $::env($name) ($name)"
  }
}
read_db $::env(CLOCK_DB)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CORNER_SPEF)
unset_timing_derate

# Same edge as the clock check: the earlier of rise and fall
proc arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    fail_now "no clock arrival at [get_full_name $pin]"
  }
  return [expr {min($rise, $fall)}]
}

set sinks [all_registers -clock [get_clocks clk_core] -clock_pins]
if {[llength $sinks] == 0} {
  fail_now "clk_core reaches no register"
}

# Skew over every sink, and the latest register that is not an SRAM
proc measure {} {
  set low 1e9
  set high -1e9
  set latest_value -1e9
  set latest ""
  foreach pin $::sinks {
    set value [arrival $pin]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
    if {$value > $latest_value && ![string match *sram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set latest_value $value
      set latest $pin
    }
  }
  return [list [expr {$high - $low}] $latest]
}

# Sizes of each kind that a clock driver can be, with the same pins
set families {
  X {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 buf_1 buf_2 buf_4 buf_6 buf_8 buf_12 buf_16
     clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s18_1 clkdlybuf4s18_2 clkdlybuf4s25_1 clkdlybuf4s25_2
     clkdlybuf4s50_1 clkdlybuf4s50_2 dlygate4sd1_1 dlygate4sd2_1 dlygate4sd3_1}
  Y {clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16 clkinvlp_2 clkinvlp_4 inv_1 inv_2 inv_4 inv_6 inv_8 inv_12 inv_16}
  GCLK {sdlclkp_1 sdlclkp_2 sdlclkp_4}
}

lassign [measure] start_skew latest
puts [format "clock-skew-fault: skew %.3f at %s, latest register %s" $start_skew $::env(CORNER) [get_full_name $latest]]

# Walk up from the latest register, three drivers at most
set pin $latest
set chosen ""
for {set level 1} {$level <= 3 && $chosen eq ""} {incr level} {
  set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver_pin] != 1} {
    fail_now "no single driver ahead of [get_full_name $pin]"
  }
  set cell [get_cells -of_objects $driver_pin]
  set name [get_full_name $cell]
  set original [get_property $cell ref_name]
  set output [get_property $driver_pin lib_pin_name]
  if {![dict exists $families $output]} {
    fail_now "$name ($original) drives $output, which no family here has"
  }

  set best ""
  foreach size [dict get $families $output] {
    set master sky130_fd_sc_hd__$size
    if {$master eq $original || [llength [get_lib_cells -quiet */$master]] == 0} {
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    set skew [lindex [measure] 0]
    puts [format "clock-skew-fault: %s %s as %s: skew %.3f" $name $original $size $skew]
    if {$skew > $window_low && $skew < $window_high} {
      set distance [expr {abs($skew - $window_middle)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $master $skew]
      }
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$original] 0]
  if {$best ne ""} {
    set chosen [list $cell $name $original {*}[lrange $best 1 2]]
  }

  # The next driver up sits ahead of this cell's clock input
  set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A || lib_pin_name == CLK"]
  if {[llength $input] != 1} {
    break
  }
  set pin $input
}
if {$chosen eq ""} {
  fail_now [format "no weaker driver puts the skew between %.3f and %.3f" $window_low $window_high]
}

lassign $chosen cell name original master skew
replace_cell $cell [lindex [get_lib_cells */$master] 0]
set check [lindex [measure] 0]
if {abs($check - $skew) > 0.001} {
  fail_now [format "skew reads %.3f after the swap, not %.3f" $check $skew]
}
puts [format "clock-skew-fault: %s %s becomes %s, skew %.3f to %.3f" $name $original $master $start_skew $skew]
write_db $::env(FAULT_DB)
