# Apply the pin connections of eco/eco_map.py to a database

# ECO_IN: database; ECO_EDITS: lines of "instance pin net" (braced);
# ECO_OUT: database written; ECO_NETS: the nets whose connections changed,
# which eco/eco_route.sh then routes. A net that does not exist is created.
# Only connections change: the script stops if an instance would be added,
# removed, moved or given another master.
read_db $::env(ECO_IN)
set block [ord::get_db_block]

proc place_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [place_of $inst]
}

set changed [dict create]
set created 0
set count 0
set file [open $::env(ECO_EDITS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] == ""} {
    continue
  }
  lassign $line inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst == "NULL"} {
    error "eco_edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco_edit: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    incr created
  }
  set old [$iterm getNet]
  if {$old != "NULL"} {
    if {[$old getName] == $net_name} {
      continue
    }
    dict set changed [$old getName] 1
  }
  # A spare and its tie net are dont_touch, which blocks a change of their
  # connections, so the mark is lifted for the change and set again.
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object != "NULL" && [$object isDoNotTouch]} {
      lappend marked $object
      $object setDoNotTouch 0
    }
  }
  if {$old != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
  dict set changed $net_name 1
  incr count
}
close $file

# nets left with no pin
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    error "eco_edit: net $name has no pin left"
  }
}

set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "eco_edit: instance $name was added"
    incr faults
  } elseif {[dict get $before $name] != [place_of $inst]} {
    puts "eco_edit: instance $name changed from [dict get $before $name] to [place_of $inst]"
    incr faults
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  puts "eco_edit: instance count changed from [dict size $before] to [llength [$block getInsts]]"
  incr faults
}
if {$faults} {
  error "eco_edit: $faults instances changed"
}

set out [open $::env(ECO_NETS) w]
puts $out [join [lsort [dict keys $changed]] "\n"]
close $out
puts "eco_edit: $count pins connected, $created nets created, [dict size $changed] nets changed, no instance changed"
write_db $::env(ECO_OUT)
