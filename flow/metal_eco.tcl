# METAL-ONLY ECO
# Applies the ECO list to the released spares layout and routes only the nets that it changes. Every
# other net is held as special wiring in a scratch DEF, because the router otherwise moves neighbouring
# nets and clock trunks, and the routed nets are spliced back into the start DEF. Nothing is placed.
set start_def $::env(FIX_START_DEF)
set work $::env(REV_DIR)/eco
file mkdir $work

# START DIGEST
# The list names nets and instances of one layout, so any other start is refused.
set file [open $::env(FIX_START_DIGEST)]
set recorded [read $file]
close $file
foreach path [list $start_def $::env(FIX_START_NETLIST)] {
  set digest [lindex [exec sha256sum $path] 0]
  if {![regexp -line "^$digest  [file tail $path]\$" $recorded]} {
    error "start $path has SHA-256 $digest, not the released one in $::env(FIX_START_DIGEST)"
  }
}
puts "start digests match $::env(FIX_START_DIGEST)"

# ECO LIST
set new_nets {}
set uses {}
set moves {}
set file [open $::env(FIX_LIST)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2} {
        error "ECO list line $number: net takes one name"
      }
      lappend new_nets [lindex $words 1]
    }
    use {
      if {[llength $words] < 3} {
        error "ECO list line $number: use takes an instance and its function"
      }
      lappend uses [lindex $words 1]
    }
    move {
      if {[llength $words] != 4 || [llength [split [lindex $words 1] /]] < 2} {
        error "ECO list line $number: move takes INSTANCE/PIN FROM TO"
      }
      lappend moves [lrange $words 1 3]
    }
    default {
      error "ECO list line $number: unknown statement [lindex $words 0]"
    }
  }
}
close $file

set changed {}
foreach move $moves {
  lassign $move - from to
  foreach name [list $from $to] {
    if {$name ne "-" && $name ni $changed} {
      lappend changed $name
    }
  }
}
set file [open $work/nets.txt w]
puts $file [join $changed "\n"]
close $file
puts "ECO list: [llength $uses] spares, [llength $new_nets] new nets, [llength $moves] pin moves, [llength $changed] nets to route"

# SCRATCH DEF
exec python3 scripts/eco_def.py hold $start_def --nets $work/nets.txt --lef $::env(TECH_LEF) \
  --out $work/scratch.def >@ stdout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $work/scratch.def
set block [ord::get_db_block]

# APPLY
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "new net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach name $uses {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match "$::env(SPARE_PREFIX)_*" $name]} {
    error "$name is not a spare of the layout"
  }
  $inst setDoNotTouch 0
}
foreach move $moves {
  lassign $move pin from to
  set inst_name [join [lrange [split $pin /] 0 end-1] /]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name not found"
  }
  set iterm [$inst findITerm [lindex [split $pin /] end]]
  if {$iterm eq "NULL"} {
    error "pin $pin not found"
  }
  set net [$iterm getNet]
  set now [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$now ne $from} {
    error "pin $pin is on $now, not on $from"
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm disconnect
  }
  if {$to ne "-"} {
    set target [$block findNet $to]
    if {$target eq "NULL"} {
      error "net $to not found"
    }
    $target setDoNotTouch 0
    $iterm connect $target
  }
}

# ROUTE THE CHANGED NETS
# The held nets are special, so both routers see them only as obstructions.
set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_route
# A further call of the router goes on from the wires of the last one, and may close a route that
# a crowded pin left open.
proc router_markers {report} {
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $markers
}
for {set call 1} {$call <= $::env(FIX_ROUTER_CALLS)} {incr call} {
  detailed_route -output_drc $work/drc.rpt -droute_end_iter $::env(DRT_ITERATIONS) -verbose 1
  set markers [router_markers $work/drc.rpt]
  puts "router call $call: $markers markers"
  if {$markers == 0} {
    break
  }
}
if {$markers > 0} {
  error "$markers router markers left in $work/drc.rpt"
}
check_antennas
write_def $work/routed.def

# SPLICE AND COMPARE
exec python3 scripts/eco_def.py splice $start_def --routed $work/routed.def --nets $work/nets.txt \
  --out $::env(REV_DIR)/11_final.def >@ stdout
exec python3 scripts/eco_def.py compare $start_def $::env(REV_DIR)/11_final.def --nets $work/nets.txt >@ stdout
