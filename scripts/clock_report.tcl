# Clock tree report by region

set corner $::env(CORNER)
set out_dir $::env(OUT)
file mkdir $out_dir
set corner_tag [dict get {slow SS fast FF} $corner]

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
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(REPO_DIR)/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(RCX_RULES)] && $::env(RCX_RULES) != ""} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out_dir/clock_$corner.spef
  read_spef $out_dir/clock_$corner.spef
  set parasitics "extracted from the routed database"
} elseif {[info exists ::env(SPEF)] && $::env(SPEF) != ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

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
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        error "Clock net [$net getName] reaches [$inst getName] ($name), neither a buffer nor a sink"
      }
    }
  }
  return $sinks
}

# Gather the arrivals of a list of sinks
proc arrivals {sinks} {
  set late {}
  set early {}
  foreach name $sinks {
    set pin [get_pins $name]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $late $early]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set block [ord::get_db_block]
set regions [list \
  ungated [[[$block findInst clk_tap_ungated] findITerm Y] getNet] \
  east_side [[[$block findInst u_cg_east.u_icg] findITerm GCLK] getNet] \
  west_side [[[$block findInst u_cg_west.u_icg] findITerm GCLK] getNet] \
  align_combine [[[$block findInst u_cg_align.u_icg] findITerm GCLK] getNet] \
  history_replay [[[$block findInst u_cg_replay.u_icg] findITerm GCLK] getNet]]
set domains {}
foreach port {east_rx_clk west_rx_clk ring_tx_clk reg_clk} {
  lappend domains $port [[$block findBTerm $port] getNet]
}

# Report each region, then the core domain and the other clocks
set report [open $out_dir/clock_$corner.rpt w]
set csv [open $out_dir/clock_$corner.csv w]
puts $csv "corner,group,sinks,min_ps,mean_ps,max_ps,skew_ps,early_min_ps"
puts $report "Clock tree at $corner_tag, [file tail $::env(ODB)], parasitics $parasitics"
puts $report "Arrivals are late rising arrivals at every flop and SRAM clock pin, in ps, with the"
puts $report "constraints' derates. Skew is the spread of the late arrivals, and early min is the"
puts $report "smallest early arrival."
puts $report ""
puts $report [format "%-16s %6s %8s %8s %8s %8s %10s" group sinks min mean max skew "early min"]
set core_late {}
set core_early {}
set results {}
foreach {group net} [concat $regions $domains] {
  set sinks [clock_sinks $net]
  if {[llength $sinks] == 0} {
    error "No clock sinks below [$net getName]"
  }
  lassign [arrivals $sinks] late early
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  set line [list $group [llength $sinks] [expr {$low}] [expr {[mean $late]}] [expr {$high}] \
    [expr {($high - $low)}] [expr {[tcl::mathfunc::min {*}$early]}]]
  puts $report [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" {*}$line]
  puts $csv [join [concat $corner $line] ,]
  if {[dict exists $regions $group]} {
    set core_late [concat $core_late $late]
    set core_early [concat $core_early $early]
  }
  puts "clock_report: $group done, [llength $sinks] sinks"
}
set low [tcl::mathfunc::min {*}$core_late]
set high [tcl::mathfunc::max {*}$core_late]
set core_line [list core_domain [llength $core_late] [expr {$low}] [expr {[mean $core_late]}] \
  [expr {$high}] [expr {($high - $low)}] [expr {[tcl::mathfunc::min {*}$core_early]}]]
puts $report [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" {*}$core_line]
puts $csv [join [concat $corner $core_line] ,]

# Compare the core domain with its targets
set latency_ok [expr {$high <= 350.0}]
set skew_ok [expr {($high - $low) <= 80.0}]
puts $report ""
puts $report [format "core insertion delay %.1f ps, target 350: %s" [expr {$high}] [expr {$latency_ok ? "met" : "MISSED"}]]
puts $report [format "core skew %.1f ps, target 80: %s" [expr {($high - $low)}] [expr {$skew_ok ? "met" : "MISSED"}]]

# Count the SLVT share of the standard cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  if {[string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [format "SLVT cells %d of %d standard cells (%.1f%%), limit 35%%: %s" $slvt $cells \
  [expr {100.0 * $slvt / $cells}] [expr {100.0 * $slvt / $cells <= 35.0 ? "met" : "MISSED"}]]
close $report
close $csv
puts [read [open $out_dir/clock_$corner.rpt]]
