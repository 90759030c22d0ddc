# Latest arrival at the output of each register, buffer and inverter

# For eco/eco_map.py, which takes the earliest copy of a signal and orders
# the selection levels by arrival. ECO_IN: database; ECO_SDC: its
# constraints; ECO_LIBS: file with the slow corner's Liberty files;
# ECO_ARRIVALS: output, one "net arrival_ps" line per net. Parasitics are
# estimated from placement, which serves for ranking copies of one signal.
foreach lib [regexp -all -inline {\S+} [read [open $::env(ECO_LIBS)]]] {
  read_liberty $lib
}
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set out [open $::env(ECO_ARRIVALS) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF|INV|HB|SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin == ""} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {$rise == "" || $fall == ""} {
      continue
    }
    puts $out "[[$iterm getNet] getName] [format %.1f [expr {max($rise, $fall)}]]"
    incr count
  }
}
close $out
puts "eco_arrivals: $count nets"
