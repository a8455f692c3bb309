# Flat timing across the tile boundary

set root [file normalize [file dirname [info script]]/../..]
set check_corners {SS FF}
source $root/scripts/checks/flat_design.tcl
set margin [expr {[info exists ::env(CHECK_MARGIN_PS)] ? $::env(CHECK_MARGIN_PS) : 0}]
set reports $::env(CHECK_REPORTS)
file mkdir $reports

# Check for a clock tree at the top. Before the tree the clock port drives
# registers directly, and its net has no parasitics, so clocks stay ideal.
set direct [llength [get_pins -quiet -of_objects [get_nets clk] -filter "is_register_clock == 1"]]
if {$direct} {
  puts "flat: the top has no clock tree ($direct registers on clk), clocks ideal"
} else {
  puts "flat: clock trees built, clocks propagated"
  set ::clock_tree_built 1
}

# Check parasitics as read. A net that crosses the tile boundary is partly
# annotated when its two halves were not joined. Drivers without parasitics
# are mostly outputs that drive nothing, so they are only counted.
set failed 0
set annotation [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
regexp {Found (\d+) unannotated} $annotation -> unannotated
set partial {}
set section [lindex [regexp -inline {partially unannotated drivers\.\n(.*)} $annotation] 1]
foreach line [split $section \n] {
  if {[regexp {^ (\S+)$} $line -> name] && !($direct && $name eq "clk")} {
    lappend partial $name
  }
}
puts "flat: $unannotated drivers without parasitics, [llength $partial] partly annotated"
if {[llength $partial]} {
  puts "flat: FAIL, partly annotated drivers, first [lindex $partial 0]"
  incr failed
}

# Read the top's constraints in func mode
set ::SIGNOFF_MODE func
read_sdc $root/constraints/dibbler_shf.sdc
if {!$direct} {
  set_propagated_clock [all_clocks]
}

# Report the mean clock arrival that the port budgets count from
# The SDC's input and output delays count from the register nearest the mean
# arrival of all registers on the clock (at_mean_arrival, 'signoff help
# timing'). Flat, that mean also takes in the tiles' own registers behind the
# tiles' trees, while sign-off's run on the top sees the top's registers only.
if {!$direct} {
  set prefixes {}
  foreach tile $tiles {
    lappend prefixes "[get_full_name $tile]/"
  }
  set arrivals [dict get [::clock_arrival::latencies] clk]
  foreach corner $check_corners {
    set sums {top 0.0 tiles 0.0}
    set counts {top 0 tiles 0}
    dict for {pin corners} $arrivals {
      set name [get_full_name $pin]
      set part top
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
          set part tiles
          break
        }
      }
      dict set sums $part [expr {[dict get $sums $part] + [dict get $corners $corner]}]
      dict incr counts $part
    }
    set means {}
    foreach part {top tiles} {
      if {![dict get $counts $part]} {
        error "no registers on clk in the $part"
      }
      dict set means $part [sta::time_sta_ui [expr {[dict get $sums $part] / [dict get $counts $part]}]]
    }
    set all [sta::time_sta_ui [expr {([dict get $sums top] + [dict get $sums tiles]) / ([dict get $counts top] + [dict get $counts tiles])}]]
    puts [format "flat: mean clk arrival at %s: %.1f ps over all %d registers, %.1f ps over the top's %d, %.1f ps over the tiles' %d" \
      $corner $all [expr {[dict get $counts top] + [dict get $counts tiles]}] [dict get $means top] [dict get $counts top] \
      [dict get $means tiles] [dict get $counts tiles]]
  }
}

# Check slack by corner
set scenes {setup SS max hold SS min hold FF min}
foreach {check corner side} $scenes {
  set scene [sta::find_scene $corner]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  set verdict pass
  if {$worst < $margin} {
    set verdict FAIL
    incr failed
  }
  puts [format "flat: %-5s %s  WNS %8.1f ps  TNS %10.1f ps  %s" $check $corner $worst $total $verdict]
}

# Report paths across the tile boundary
set into {}
set out_of {}
foreach tile $tiles {
  set name [get_full_name $tile]
  foreach pin [get_pins -filter "direction == input" $name/*] {
    if {[get_name $pin] ne "clk"} {
      lappend into $pin
    }
  }
  lappend out_of {*}[get_pins -filter "direction == output" $name/*]
}
foreach {direction pins} [list into $into out_of $out_of] {
  foreach {check corner side} $scenes {
    set file $reports/flat_${check}_${corner}_$direction.rpt
    report_checks -through $pins -path_delay $side -scenes $corner -group_path_count 20 \
      -fields {slew cap fanout} -digits 1 > $file
    puts "flat: worst $check paths [string map {_ { }} $direction] tiles at $corner, full paths in $file"
    foreach end [find_timing_paths -through $pins -path_delay $side -scenes $corner -group_path_count 5] {
      puts [format "  %8.1f ps  %s -> %s" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}

# Report the port budgets by interface
# Sign-off judges the ports on the top's own netlist with the tile's timing
# view. Here the paths run through the tiles' own cells.
puts "flat: port budgets by interface, worst slack in ps"
foreach prefix {rf0 rf1 cmd opd ring} {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" ${prefix}_*]
    if {![llength $ports]} {
      continue
    }
    set figures {}
    foreach {check corner side} $scenes {
      set search [expr {$direction eq "input" ? [list -from $ports] : [list -to $ports]}]
      set worst {}
      set worst_port ""
      foreach end [find_timing_paths {*}$search -path_delay $side -scenes $corner -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set port [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]
          set worst_port [get_full_name $port]
        }
      }
      if {$worst eq ""} {
        puts "flat: FAIL, no $check path at $corner from the ${prefix} ${direction}s"
        incr failed
        continue
      }
      lappend figures [format "%s %s %+7.1f (%s)" $check $corner $worst $worst_port]
    }
    puts [format "flat: budget %-4s %-6s  %s" $prefix $direction [join $figures ",  "]]
  }
}

# Report the worst paths of every kind
foreach {check corner side} $scenes {
  report_checks -path_delay $side -scenes $corner -group_path_count 20 -sort_by_slack -digits 1 > $reports/flat_${check}_$corner.rpt
}
puts "flat: worst paths of every kind in $reports/flat_CHECK_CORNER.rpt"

if {$failed} {
  puts "flat_timing: FAIL, $failed items, slack limit $margin ps"
  exit 1
}
puts "flat_timing: PASS, every corner at or above $margin ps"
