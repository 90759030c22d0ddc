# Clock tree report by region

set latency_limit 350.0
set skew_limit 80.0
set slvt_limit 35.0

# Check the inputs
set corner $::env(CORNER)
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  error "Unknown corner '$corner', expected slow or fast"
}
set corner_tag [dict get $corner_tags $corner]
set odb $::env(ODB)
if {![file readable $odb]} {
  error "Cannot read the database $odb"
}
if {![info exists ::env(RCX_RULES)] || ![file readable $::env(RCX_RULES)]} {
  error "No readable extraction rules in RCX_RULES"
}
set out_dir $::env(OUT)
file mkdir $out_dir

# Read one corner only, so that every arrival is that corner's
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $odb
set block [ord::get_db_block]
if {$block == "NULL"} {
  error "The database $odb holds no block"
}
puts "clock_report: $corner_tag, [file normalize $odb] read"

# Follow a clock net through buffers and inverters to its sinks
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output != "NULL"} {
          lappend nets $output
        }
      } elseif {[$master isBlock]} {
        lappend sinks [list sram "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[$master isSequential]} {
        # Rising arrivals are reported, so a falling-edge flop would be
        # reported at the wrong edge.
        if {[regexp {^(DFFL|SDFL)} $name]} {
          error "[$inst getName] ($name) is clocked on the falling edge"
        }
        lappend sinks [list flop "[$inst getName]/[[$iterm getMTerm] getName]"]
      } else {
        error "Clock net [$net getName] reaches [$inst getName] ($name), neither a buffer nor a sink"
      }
    }
  }
  return $sinks
}

# Map the taps of the trunk to the core groups
set taps {
  ungated        clk_tap_ungated   A   Y
  east_side      u_cg_east.u_icg   CLK GCLK
  west_side      u_cg_west.u_icg   CLK GCLK
  align_combine  u_cg_align.u_icg  CLK GCLK
  history_replay u_cg_replay.u_icg CLK GCLK
}
set gates {}
set tap_inputs {}
foreach {group tap input output} $taps {
  set inst [$block findInst $tap]
  if {$inst == "NULL"} {
    error "No tap $tap for group $group in the database"
  }
  set net [[$inst findITerm $output] getNet]
  if {$net == "NULL"} {
    error "Output $tap/$output of group $group is not connected"
  }
  dict set tap_nets $group $net
  dict set tap_inputs $tap $input
  if {$input == "CLK"} {
    lappend gates $group $tap
  }
}

# Walk the trunk from the core_clk port down to the five taps
set trunk_net [[$block findBTerm core_clk] getNet]
set reached {}
set nets [list $trunk_net]
set trunk_cells 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set name [[$inst getMaster] getName]
    if {[dict exists $tap_inputs [$inst getName]] && [dict get $tap_inputs [$inst getName]] == $pin} {
      lappend reached [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name] && [[$inst findITerm Y] getNet] != "NULL"} {
      incr trunk_cells
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      error "The core_clk trunk reaches [$inst getName]/$pin ($name), which belongs to no group"
    }
  }
}
foreach {group tap input output} $taps {
  if {$tap ni $reached} {
    error "Tap $tap of group $group is not reached from the core_clk port"
  }
}
puts "clock_report: trunk of $trunk_cells buffers reaches all five taps"

# Collect the sinks of every group and of the other clocks
set groups {}
foreach {group tap input output} $taps {
  lappend groups $group [dict get $tap_nets $group]
}
set domains {}
foreach port {east_rx_clk west_rx_clk ring_tx_clk reg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    error "No net on the clock port $port"
  }
  lappend domains $port [$bterm getNet]
}
foreach {group net} [concat $groups $domains] {
  set sinks [clock_sinks $net]
  if {[llength $sinks] == 0} {
    error "No clock sinks below [$net getName] for $group"
  }
  dict set group_sinks $group $sinks
  puts "clock_report: $group has [llength $sinks] sinks below [$net getName]"
}

# Time the routed database with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/clock_$corner.spef
read_spef $out_dir/clock_$corner.spef
puts "clock_report: parasitics extracted and read"

# Read one timing figure and insist on a number
proc figure {object property} {
  set value [get_property $object $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "No figure for $property of [get_full_name $object] (got '$value')"
  }
  return $value
}

# Summarize the late and early arrivals of a list of sinks
proc summary {sinks kinds} {
  set late {}
  set early {}
  foreach sink $sinks {
    lassign $sink kind name
    if {$kind ni $kinds} continue
    set pin [get_pins $name]
    lappend late [figure $pin arrival_max_rise]
    lappend early [figure $pin arrival_min_rise]
  }
  if {[llength $late] == 0} {
    return [list 0]
  }
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  return [list [llength $late] $low $high [expr {$high - $low}] [tcl::mathfunc::min {*}$early]]
}

proc verdict {value limit} {
  return [expr {$value <= $limit ? "PASS" : "FAIL"}]
}

set report [open $out_dir/clock_$corner.rpt w]
set csv [open $out_dir/clock_$corner.csv w]
puts $csv "corner,group,kind,sinks,earliest_ps,latest_ps,skew_ps,early_min_ps,latency,skew"
set failures {}

# Write the header and the map of taps
puts $report "Clock tree at $corner_tag"
puts $report "Database   [file normalize $odb]"
puts $report "Parasitics extracted from the routed database ([file tail $::env(RCX_RULES)])"
puts $report ""
puts $report "Insertion delays are late rising arrivals at the clock pins, in ps, with propagated clocks"
puts $report "and the constraints' derates. Skew is the spread of the late arrivals within a line, and"
puts $report "early min is the smallest early arrival. Core limits: latency $latency_limit ps, skew $skew_limit ps."
puts $report ""
puts $report [format "%-16s %-18s %-22s %12s" group tap "tree net" "tap arrival"]
foreach {group tap input output} $taps {
  set arrival [figure [get_pins $tap/$input] arrival_max_rise]
  puts $report [format "%-16s %-18s %-22s %12.1f" $group $tap [[dict get $tap_nets $group] getName] $arrival]
}

# Report the core groups and the whole core domain
set header [format "%-16s %-6s %6s %9s %9s %7s %9s  %-7s %-6s" \
  group kind sinks earliest latest skew "early min" "vs 350" "vs 80"]
puts $report ""
puts $report "Core domain (core_clk)"
puts $report $header
set kind_names {flop flops sram SRAMs all all}
set kind_sets {flop flop sram sram all {flop sram}}
set core_sinks {}
foreach {group net} [concat $groups core_domain {{}}] {
  if {$group == "core_domain"} {
    set sinks $core_sinks
  } else {
    set sinks [dict get $group_sinks $group]
    set core_sinks [concat $core_sinks $sinks]
  }
  foreach {kind kinds} $kind_sets {
    set line [summary $sinks $kinds]
    if {[lindex $line 0] == 0} {
      puts $report [format "%-16s %-6s %6d %9s %9s %7s %9s" $group [dict get $kind_names $kind] 0 - - - -]
      puts $csv "$corner,$group,$kind,0,,,,,,"
      continue
    }
    lassign $line count low high skew early
    set latency_verdict [verdict $high $latency_limit]
    set skew_verdict [verdict $skew $skew_limit]
    puts $report [format "%-16s %-6s %6d %9.1f %9.1f %7.1f %9.1f  %-7s %-6s" $group \
      [dict get $kind_names $kind] $count $low $high $skew $early $latency_verdict $skew_verdict]
    puts $csv [join [list $corner $group $kind $count $low $high $skew $early $latency_verdict $skew_verdict] ,]
    # The core line over all sinks bounds every other line, so it alone
    # goes into the verdict.
    if {$group == "core_domain" && $kind == "all"} {
      if {$latency_verdict == "FAIL"} {
        lappend failures [format "core latency %.1f ps" $high]
      }
      if {$skew_verdict == "FAIL"} {
        lappend failures [format "core skew %.1f ps" $skew]
      }
    }
  }
}

# Report the enables of the regional gates
puts $report ""
puts $report "Regional gate enables (clock arrival at CLK, slack at ENA)"
puts $report [format "%-16s %-18s %10s %10s %10s %-5s %10s %-5s  %s" \
  group gate "clk early" "clk late" setup "" hold "" "setup startpoint"]
foreach {group gate} $gates {
  set clock_pin [get_pins $gate/CLK]
  set enable_pin [get_pins $gate/ENA]
  set early [figure $clock_pin arrival_min_rise]
  set late [figure $clock_pin arrival_max_rise]
  set setup [figure $enable_pin slack_max]
  set hold [figure $enable_pin slack_min]
  set paths [find_timing_paths -to $enable_pin -path_delay max]
  if {[llength $paths] == 0} {
    error "No setup path ends at $gate/ENA"
  }
  set start [get_full_name [get_property [lindex $paths 0] startpoint]]
  set setup_verdict [expr {$setup >= 0.0 ? "PASS" : "FAIL"}]
  set hold_verdict [expr {$hold >= 0.0 ? "PASS" : "FAIL"}]
  puts $report [format "%-16s %-18s %10.1f %10.1f %10.1f %-5s %10.1f %-5s  %s" \
    $group $gate $early $late $setup $setup_verdict $hold $hold_verdict $start]
  if {$setup_verdict == "FAIL"} {
    lappend failures [format "%s setup slack %.1f ps" $gate $setup]
  }
  if {$hold_verdict == "FAIL"} {
    lappend failures [format "%s hold slack %.1f ps" $gate $hold]
  }
}

# Report the other clocks, which have no latency or skew target
puts $report ""
puts $report "Other clocks"
puts $report [format "%-16s %-6s %6s %9s %9s %7s %9s" clock kind sinks earliest latest skew "early min"]
foreach {port net} $domains {
  set sinks [dict get $group_sinks $port]
  set kinds_here $kind_sets
  if {[lsearch -index 0 $sinks sram] < 0} {
    set kinds_here {all {flop sram}}
  }
  foreach {kind kinds} $kinds_here {
    lassign [summary $sinks $kinds] count low high skew early
    puts $report [format "%-16s %-6s %6d %9.1f %9.1f %7.1f %9.1f" $port \
      [dict get $kind_names $kind] $count $low $high $skew $early]
    puts $csv [join [list $corner $port $kind $count $low $high $skew $early {} {}] ,]
  }
}

# Count the SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  if {[string match *FILLER* $name] || [string match *DECAP* $name] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "No standard cells in the database"
}
set share [expr {100.0 * $slvt / $cells}]
set slvt_verdict [verdict $share $slvt_limit]
if {$slvt_verdict == "FAIL"} {
  lappend failures [format "SLVT share %.1f%%" $share]
}
puts $report ""
puts $report [format "SLVT cells %d of %d standard cells (%.1f%%), limit %.0f%%: %s" \
  $slvt $cells $share $slvt_limit $slvt_verdict]

# Give one verdict for the corner
puts $report ""
if {[llength $failures] == 0} {
  puts $report "Verdict at $corner_tag: PASS"
} else {
  puts $report "Verdict at $corner_tag: FAIL ([join $failures {, }])"
}
close $report
close $csv

set file [open $out_dir/clock_$corner.rpt]
puts [read $file]
close $file
