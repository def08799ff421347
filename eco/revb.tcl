source $::env(SCRIPTS_DIR)/util.tcl

# START DATABASE
# Revision A's routed database. The Liberty files give the gates' functions.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Both revisions' synthesized netlists, from the same synthesis script, so
# that registers carry the same names in both.
set old_db [odb::dbDatabase_create]
odb::read_db $old_db $::env(ECO_OLD_NETLIST)
set old_block [[$old_db getChip] getBlock]
set new_db [odb::dbDatabase_create]
odb::read_db $new_db $::env(ECO_NEW_NETLIST)
set new_block [[$new_db getChip] getBlock]

# INCREMENTAL ROUTING
# Fillers leave for the new cells. Global routing records every edit from
# here on and routes the changed nets again at its end.
remove_fillers
if {$::env(ECO_ROUTE)} {
  source $::env(MPCP_ROOT)/flow/pre_global_route.tcl
  global_route -start_incremental
}

# REGISTER NAMES
# Registers and macros are known by instance name. Yosys leaves some array
# registers unnamed (_1234_), numbered afresh in every run, and those are
# known by their output net instead. The few without either are matched
# below by their input values.
proc cone_leaf {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc register_name {inst} {
  global register_alias
  if {[info exists register_alias($inst)]} {
    return $register_alias($inst)
  }
  set name [$inst getName]
  if {![regexp {(^|/)_[0-9]+_$} $name]} {
    return $name
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![regexp {(^|/)_[0-9]+_$} [[$iterm getNet] getName]]} {
      return [list net [[$iterm getNet] getName]]
    }
  }
  return [list unnamed [file dirname $name] [[$inst getMaster] getName]]
}

# Where one netlist has a register of that output net and the other merged it
# into a register of another name, which drives the net there, the register
# takes that name. Any other output net name that only one netlist gives a
# register does not name it.
foreach side {old new} {
  set by_net($side) [dict create]
  foreach inst [[set ${side}_block] getInsts] {
    if {![cone_leaf [lindex [$inst getITerms] 0]]} continue
    set name [register_name $inst]
    if {[lindex $name 0] eq "net"} {
      dict set by_net($side) $name $inst
    }
  }
}
foreach {side other} {old new new old} {
  dict for {name inst} $by_net($side) {
    if {[dict exists $by_net($other) $name]} continue
    set net [[set ${other}_block] findNet [lindex $name 1]]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [cone_leaf $driver] && [lindex [register_name [$driver getInst]] 0] ni {net unnamed}} {
      set register_alias($inst) [register_name [$driver getInst]]
      puts "eco: [$inst getName] of revision [expr {$side eq "old" ? "A" : "B"}] merged into [register_name [$driver getInst]]"
    } else {
      set register_alias($inst) [list unnamed [file dirname [$inst getName]] [[$inst getMaster] getName]]
    }
  }
}

# LOGIC VALUES
# Each net gets the values that it takes under 2,048 random patterns on the
# registers, macros and ports, which are known by name in both netlists.
# Nets of equal values are taken as equal functions, whatever their gates:
# synthesis restructures unchanged logic from run to run. The first 256
# patterns draw each bit at even odds, the next three sets of 256 at 1/8,
# 7/8 and 1/32, and the last 1,024 give each bus a random value below 16 and
# each single bit a 1 at 7/8, so that decodes of an address or a state (a
# register write or read) are met together with their enables. With 256 of
# those, a register write of revision B took a write decode of another
# register that the patterns never told apart. Sign-off's equivalence check
# proves the result.
expr {srand(1)}
set value_mask [expr {(1 << 2048) - 1}]

proc random_word {{words 8}} {
  set value 0
  for {set word 0} {$word < $words} {incr word} {
    set value [expr {($value << 32) | entier(rand() * 4294967296.0)}]
  }
  return $value
}

proc bus_word {bus bit} {
  global bus_values
  if {![info exists bus_values($bus)]} {
    set bus_values($bus) {}
    for {set pattern 0} {$pattern < 1024} {incr pattern} {
      lappend bus_values($bus) [expr {int(rand() * 16)}]
    }
  }
  set value 0
  foreach number $bus_values($bus) {
    set value [expr {($value << 1) | (($number >> $bit) & 1)}]
  }
  return $value
}

proc leaf_value {text} {
  global leaf_values
  if {![info exists leaf_values($text)]} {
    set even [random_word]
    set eighth [expr {[random_word] & [random_word] & [random_word]}]
    set seven_eighths [expr {[random_word] | [random_word] | [random_word]}]
    set thirty_second [expr {[random_word] & [random_word] & [random_word] & [random_word] & [random_word]}]
    if {[regexp {^(.*?)\\?\[([0-9]+)\\?\]} [join $text " "] -> bus bit]} {
      set small [bus_word $bus $bit]
    } else {
      set small [expr {[random_word 32] | [random_word 32] | [random_word 32]}]
    }
    set leaf_values($text) [expr {($even << 1792) | ($eighth << 1536) | ($seven_eighths << 1280) | ($thirty_second << 1024) | $small}]
  }
  return $leaf_values($text)
}

# A gate's output function from the Liberty file, as a procedure of its
# input pins in the order of the cell's pins.
proc gate_function {master pin inputs} {
  set name "gate_value:[$master getName]:$pin"
  if {[info commands $name] eq ""} {
    set cell [sta::find_liberty_cell [$master getName]]
    set function ""
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port bus_name] eq $pin} {
        set function [$port function]
      }
    }
    if {$function eq ""} {
      return ""
    }
    set body [string map {! ~ * & + |} $function]
    regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $body {$\1} body
    regsub -all {\m1\M} $body {-1} body
    proc $name $inputs "expr {($body) & $::value_mask}"
  }
  return $name
}

proc net_value {net} {
  global net_values
  if {[info exists net_values($net)]} {
    return $net_values($net)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set value 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set value [leaf_value [list port [$bterm getName]]]
      }
    }
  } elseif {[cone_leaf $driver]} {
    set value [leaf_value [list leaf [register_name [$driver getInst]] [[$driver getMTerm] getName]]]
  } else {
    set inst [$driver getInst]
    set inputs {}
    set values {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend inputs [[$iterm getMTerm] getName]
      lappend values [expr {[$iterm getNet] eq "NULL" ? 0 : [net_value [$iterm getNet]]}]
    }
    set function [gate_function [$inst getMaster] [[$driver getMTerm] getName] $inputs]
    if {$function eq ""} {
      set value [leaf_value [list gate [$inst getName]]]
    } else {
      set value [$function {*}$values]
    }
  }
  set net_values($net) $value
  return $value
}

# Endpoints are the data pins of registers and macros, and the output ports.
proc cone_endpoints {block} {
  set endpoints [dict create]
  foreach inst [$block getInsts] {
    if {![cone_leaf [lindex [$inst getITerms] 0]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk0 clk1}} continue
      set endpoint [list [register_name $inst] [[$iterm getMTerm] getName]]
      dict set endpoints $endpoint [net_value $net]
      set ::endpoint_net($block,$endpoint) $net
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      dict set endpoints [list port [$bterm getName]] [net_value [$bterm getNet]]
      set ::endpoint_net($block,[list port [$bterm getName]]) [$bterm getNet]
    }
  }
  return $endpoints
}

# Unnamed registers of the two netlists pair up where their module, cell
# and input cones agree and no other register's do. The keys are then made
# again with the pairs' names.
proc unnamed_signatures {block} {
  set signatures [dict create]
  foreach inst [$block getInsts] {
    if {![cone_leaf [lindex [$inst getITerms] 0]]} continue
    set name [register_name $inst]
    if {[lindex $name 0] ne "unnamed"} continue
    set signature $name
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend signature [[$iterm getMTerm] getName] [net_value [$iterm getNet]]
      }
    }
    dict lappend signatures $signature $inst
  }
  return $signatures
}

cone_endpoints $old_block
cone_endpoints $new_block
set old_signatures [unnamed_signatures $old_block]
set new_signatures [unnamed_signatures $new_block]
foreach inst [array names register_alias] {
  if {[lindex $register_alias($inst) 0] eq "unnamed"} {
    unset register_alias($inst)
  }
}
dict for {signature insts} $old_signatures {
  foreach inst $insts {
    set register_alias($inst) [$inst getName]
  }
  set partners [expr {[dict exists $new_signatures $signature] ? [dict get $new_signatures $signature] : {}}]
  if {[llength $insts] == 1 && [llength $partners] == 1} {
    set register_alias([lindex $partners 0]) [$insts getName]
  }
}

# Left over, the registers of a module and cell pair up in the order of
# their numbers where both sides have as many, each pair taken as one
# register with a changed input cone. Any pairing keeps the netlist right,
# since every reference goes through the same names; a poor one only
# changes more cones.
proc by_number {first second} {
  regexp {_([0-9]+)_$} [$first getName] -> first_number
  regexp {_([0-9]+)_$} [$second getName] -> second_number
  return [expr {$first_number - $second_number}]
}

set leftover [dict create]
foreach {side signatures} [list old $old_signatures new $new_signatures] {
  dict for {signature insts} $signatures {
    foreach inst $insts {
      if {$side eq "new" && [info exists register_alias($inst)]} continue
      if {$side eq "old" && [llength $insts] == 1 && [dict exists $new_signatures $signature]
          && [llength [dict get $new_signatures $signature]] == 1} continue
      dict lappend leftover [list [lrange $signature 0 2] $side] $inst
    }
  }
}
dict for {group insts} $leftover {
  lassign $group base side
  if {$side ne "new"} continue
  set partners [expr {[dict exists $leftover [list $base old]] ? [dict get $leftover [list $base old]] : {}}]
  if {[llength $insts] == [llength $partners]} {
    foreach inst [lsort -command by_number $insts] partner [lsort -command by_number $partners] {
      set register_alias($inst) [$partner getName]
      puts "eco: [$inst getName] of revision B taken as [$partner getName]"
    }
  } else {
    foreach inst $insts {
      set register_alias($inst) [list unmatched [$inst getName]]
      puts "eco: [$inst getName] of revision B matches no register of revision A"
    }
  }
}
array unset net_values

set old_endpoints [cone_endpoints $old_block]
set new_endpoints [cone_endpoints $new_block]
puts "eco: [array size net_values] nets simulated, [array size register_alias] registers matched by their input cones"

# Each value of revision A's netlist points to the nets that have it, and
# each register name to its instance in the start database.
foreach net [$old_block getNets] {
  if {[info exists net_values($net)]} {
    lappend old_nets_of($net_values($net)) $net
  }
}
foreach inst [$old_block getInsts] {
  if {[cone_leaf [lindex [$inst getITerms] 0]]} {
    set placed_register([register_name $inst]) [$block findInst [$inst getName]]
  }
}

# CHANGED ENDPOINTS
# An endpoint has changed when its values differ, or when its cone reads a
# register that revision A lacks: random patterns seldom meet a register
# read's address, so the correction limit's read path would look unchanged.
array set start_register [array get placed_register]

proc new_register {inst} {
  global start_register
  return [expr {[cone_leaf [lindex [$inst getITerms] 0]] && ![info exists start_register([register_name $inst])]}]
}

proc reads_new {net} {
  global reads_new_of
  if {[info exists reads_new_of($net)]} {
    return $reads_new_of($net)
  }
  set reads_new_of($net) 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    if {[cone_leaf $driver]} {
      set reads_new_of($net) [new_register [$driver getInst]]
    } else {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reads_new [$iterm getNet]]} {
          set reads_new_of($net) 1
          break
        }
      }
    }
  }
  return $reads_new_of($net)
}

set changed {}
dict for {endpoint value} $new_endpoints {
  if {![dict exists $old_endpoints $endpoint] || [dict get $old_endpoints $endpoint] != $value
      || [reads_new $endpoint_net($new_block,$endpoint)]} {
    lappend changed $endpoint
  }
}
foreach endpoint [dict keys $old_endpoints] {
  if {![dict exists $new_endpoints $endpoint]} {
    utl::error FLW 951 "[join $endpoint /] of revision A is missing in revision B"
  }
}
puts "eco: [llength $changed] of [dict size $new_endpoints] endpoints changed"
foreach endpoint $changed {
  puts "eco: changed [join $endpoint /]"
}

# NEW REGISTERS
# A register of revision B that revision A lacks gets the scan flop that
# scan replacement gave revision A's registers of the same cell.
foreach inst [$old_block getInsts] {
  set placed [$block findInst [$inst getName]]
  if {[[$inst getMaster] isSequential] && $placed ne "NULL"} {
    set scan_master([[$inst getMaster] getName]) [$placed getMaster]
  }
}

set new_registers {}
foreach inst [$new_block getInsts] {
  set name [register_name $inst]
  if {![[$inst getMaster] isSequential] || [info exists placed_register($name)]} continue
  if {$name ne [$inst getName]} {
    utl::error FLW 957 "new register [$inst getName] has no name of its own"
  }
  set master [[$inst getMaster] getName]
  if {![info exists scan_master($master)]} {
    utl::error FLW 952 "no scan flop known for [$inst getName] ($master)"
  }
  set register [odb::dbInst_create $block $scan_master($master) [$inst getName]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [odb::dbNet_create $block [[$iterm getNet] getName]]
      [$register findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set placed_register($name) $register
  lappend new_registers $register
}
puts "eco: [llength $new_registers] new registers"

# CONE COPY
# A net of revision B is found in the start database when revision A has a
# net of the same values whose driver is still there under its own name
# (sizing and buffering keep the function at that pin). Any other gate is
# copied, and its inputs are found the same way.
set added {}

# The registers, macros and ports that a net's value depends on, up to a
# size beyond which a chance match is not a concern.
proc support {net} {
  global support_of
  if {[info exists support_of($net)]} {
    return $support_of($net)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set leaves [lmap bterm [$net getBTerms] {list port [$bterm getName]}]
  } elseif {[cone_leaf $driver]} {
    set leaves [list [list leaf [register_name [$driver getInst]] [[$driver getMTerm] getName]]]
  } else {
    set union [dict create]
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set inputs [support [$iterm getNet]]
      if {$inputs eq "large"} {
        set union large
        break
      }
      foreach leaf $inputs {
        dict set union $leaf 1
      }
    }
    if {$union eq "large" || [dict size $union] > 400} {
      set leaves large
    } else {
      set leaves [lsort [dict keys $union]]
    }
  }
  set support_of($net) $leaves
  return $leaves
}

# A net of the start database with the given values, found through revision
# A's netlist. Given revision B's net, the two must also read the same
# registers and ports: random patterns seldom tell apart two decodes of the
# same bus by their rare cases, such as two register reads.
proc placed_value {value {new_net ""}} {
  global block old_nets_of placed_register
  if {![info exists old_nets_of($value)]} {
    return NULL
  }
  foreach old_net $old_nets_of($value) {
    set old_driver [$old_net getFirstOutput]
    if {$old_driver eq "NULL"} continue
    if {$new_net ne "" && [support $old_net] ne [support $new_net]} continue
    if {[cone_leaf $old_driver]} {
      set inst $placed_register([register_name [$old_driver getInst]])
    } else {
      set inst [$block findInst [[$old_driver getInst] getName]]
    }
    if {$inst eq "NULL"} continue
    set output [$inst findITerm [[$old_driver getMTerm] getName]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return NULL
}

# The placed net of the opposite values to a net of revision B, where the
# net itself has no placed twin and reads no new register.
proc complement_net {new_net} {
  global net_values value_mask placed_of
  if {[info exists placed_of($new_net)] || [reads_new $new_net]} {
    return NULL
  }
  set driver [$new_net getFirstOutput]
  if {$driver eq "NULL" || [cone_leaf $driver]} {
    return NULL
  }
  if {[placed_value $net_values($new_net) $new_net] ne "NULL"} {
    return NULL
  }
  return [placed_value [expr {~$net_values($new_net) & $value_mask}] $new_net]
}

proc placed_net {new_net} {
  global block old_nets_of net_values placed_of placed_register added
  if {[info exists placed_of($new_net)]} {
    return $placed_of($new_net)
  }
  set driver [$new_net getFirstOutput]

  # Registers, macros and ports are known by name.
  if {$driver eq "NULL"} {
    set bterm [$block findBTerm [[lindex [$new_net getBTerms] 0] getName]]
    set net [$bterm getNet]
    set input [lindex [$net getITerms] 0]
    if {[llength [$net getITerms]] == 1 && [string match *__buf_* [[[$input getInst] getMaster] getName]]} {
      set net [[[$input getInst] findITerm X] getNet]
    }
    set placed_of($new_net) $net
    return $net
  }
  if {[cone_leaf $driver]} {
    set inst $placed_register([register_name [$driver getInst]])
    set net [[$inst findITerm [[$driver getMTerm] getName]] getNet]
    set placed_of($new_net) $net
    return $net
  }

  # A net of the same values in revision A whose driver is still in the
  # start database under its own name, unless the net reads a new register.
  # A net of the opposite values serves through a new inverter.
  set value $net_values($new_net)
  if {![reads_new $new_net]} {
    set net [placed_value $value $new_net]
    if {$net ne "NULL"} {
      set placed_of($new_net) $net
      return $net
    }
    set net [placed_value [expr {~$value & $::value_mask}] $new_net]
    if {$net ne "NULL"} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] eco_inv_[$new_net getName]]
      [$inverter findITerm A] connect $net
      set placed_of($new_net) [odb::dbNet_create $block eco_[$new_net getName]]
      [$inverter findITerm Y] connect $placed_of($new_net)
      lappend added $inverter
      return $placed_of($new_net)
    }
  }

  # Synthesis buffers are not copied, since the driver that they follow
  # serves the same loads in the start database.
  set gate [$driver getInst]
  if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$gate getMaster] getName]]} {
    set placed_of($new_net) [placed_net [[$gate findITerm A] getNet]]
    return $placed_of($new_net)
  }

  # A gate with one input of the opposite values takes its twin with that
  # input inverted, where the library has one, in place of a new inverter.
  set master [$gate getMaster]
  set pins {}
  set inverted {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      lappend pins $pin [$iterm getNet]
      set complement [complement_net [$iterm getNet]]
      if {$complement ne "NULL"} {
        lappend inverted $pin $complement
      }
    }
  }
  set twin ""
  regexp {^sky130_fd_sc_hd__(.*)_[0-9]+$} [$master getName] -> family
  foreach {pin complement} $inverted {
    if {[info exists ::inverted_twin($family,$pin)] && [llength $pins] == [llength [lindex $::inverted_twin($family,$pin) 2]]} {
      set twin [list $::inverted_twin($family,$pin) $pin $complement]
      break
    }
  }
  if {$twin ne ""} {
    lassign $twin mapping inverted_pin complement
    lassign $mapping twin_master
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$twin_master] eco_[$gate getName]]
  } else {
    set copy [odb::dbInst_create $block $master eco_[$gate getName]]
  }
  set net [odb::dbNet_create $block eco_[$new_net getName]]
  [$copy findITerm [expr {$twin eq "" ? [[$driver getMTerm] getName] : [lindex $mapping 1]}]] connect $net
  set placed_of($new_net) $net
  lappend added $copy
  foreach {pin input} $pins {
    if {$twin eq ""} {
      [$copy findITerm $pin] connect [placed_net $input]
    } elseif {$pin eq $inverted_pin} {
      [$copy findITerm [dict get [lindex $mapping 2] $pin]] connect $complement
    } else {
      [$copy findITerm [dict get [lindex $mapping 2] $pin]] connect [placed_net $input]
    }
  }
  return $net
}

# Twins of a gate with one input inverted: the twin's cell, its output and
# its pin for each of the gate's pins, the inverted one first.
proc twin {family pin cell output args} {
  set ::inverted_twin($family,$pin) [list $cell $output $args]
}
foreach {family inputs cell output twin_inputs} {
  nand2 {A B} nand2b_1 Y {A_N B}
  nor2 {B A} nor2b_1 Y {B_N A}
  and2 {A B} and2b_1 X {A_N B}
  or2 {B A} or2b_1 X {B_N A}
  nand3 {A B C} nand3b_1 Y {A_N B C}
  nor3 {C A B} nor3b_1 Y {C_N A B}
  and3 {A B C} and3b_1 X {A_N B C}
  or3 {C A B} or3b_1 X {C_N A B}
  nand4 {A B C D} nand4b_1 Y {A_N B C D}
  nor4 {D A B C} nor4b_1 Y {D_N A B C}
  and4 {A B C D} and4b_1 X {A_N B C D}
  or4 {D A B C} or4b_1 X {D_N A B C}
} {
  # The inputs are symmetric, so any one of them can be the inverted one.
  foreach inverted_input $inputs {
    set others [lsearch -all -inline -not -exact $inputs $inverted_input]
    set mapping [list $inverted_input [lindex $twin_inputs 0]]
    foreach other $others twin_input [lrange $twin_inputs 1 end] {
      lappend mapping $other $twin_input
    }
    twin $family $inverted_input $cell $output {*}$mapping
  }
}
foreach {family cell output} {a21oi a21boi_0 Y o21ai o21bai_1 Y a21o a21bo_1 X o21a o21ba_1 X} {
  twin $family B1 $cell $output A1 A1 A2 A2 B1 B1_N
}

# Each changed endpoint leaves its old net for the copied cone.
set dropped {}
foreach endpoint $changed {
  if {[string match "port *" $endpoint]} {
    utl::error FLW 953 "output [lindex $endpoint 1] changed, which the script does not rewire"
  }
  lassign $endpoint name pin
  set iterm [$placed_register($name) findITerm $pin]
  set net [placed_net $endpoint_net($new_block,$endpoint)]
  if {[$iterm getNet] ne "NULL"} {
    lappend dropped [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
}
puts "eco: [llength $added] gates copied"

# DEAD GATES
# Gates whose outputs no longer drive anything go, and then their own
# inputs' drivers, back to the registers. Nets that lost a load but still
# have others are kept for routing.
set removed {}
set kept {}
while {[llength $dropped] > 0} {
  set net [$block findNet [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  set loads [llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  if {$loads > 0 || $driver eq "NULL" || [cone_leaf $driver]} {
    lappend kept [$net getName]
    continue
  }
  set gate [$driver getInst]
  set outputs [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"}}]
  if {[llength [lsearch -all -exact $outputs 1]] > 1} continue
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dropped [[$iterm getNet] getName]
    }
  }
  lappend removed [$gate getName]
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] dead gates removed"

# PLACEMENT
# A new gate starts at the mean location of the placed cells it connects to,
# new ones once they have a place. A new register then starts at the mean
# of the cells of its own unit that it connects to, and the gates are moved
# once more with the registers in place. Nets of more than 20 pins (resets,
# enables) are left out of the means while there are others.
set new_cells [concat $new_registers $added]
foreach inst $new_cells {
  set is_new($inst) 1
}

proc unit_of {name} {
  return [lindex [split [regsub {^eco_} $name ""] /] 0]
}

# The mean itself can fall on an SRAM between two groups of cells, and both
# routed trials left all their detailed-routing violations on new nets over
# an SRAM. A new cell therefore takes the place of the connected cell
# nearest the mean; an SRAM's place is its corner, so SRAMs do not count.
proc mean_location {inst unit {limit 20}} {
  global is_new located
  set sum_x 0
  set sum_y 0
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ($unit ne "" && [unit_of [$cell getName]] ne $unit)} continue
      if {[info exists is_new($cell)] && ![info exists located($cell)]} continue
      if {[[$cell getMaster] isBlock]} continue
      lassign [$cell getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend places [list $x $y]
    }
  }
  if {[llength $places] == 0} {
    return [expr {$limit < 1000000 ? [mean_location $inst $unit 1000000] : {}}]
  }
  set mean_x [expr {$sum_x / [llength $places]}]
  set mean_y [expr {$sum_y / [llength $places]}]
  set nearest ""
  foreach place $places {
    lassign $place x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $place
      set nearest_distance $distance
    }
  }
  return $nearest
}

for {set pass 0} {$pass < 20} {incr pass} {
  foreach gate $added {
    if {[info exists located($gate)]} continue
    set location [mean_location $gate ""]
    if {$location ne ""} {
      $gate setLocation {*}$location
      set located($gate) 1
    }
  }
}

foreach register $new_registers {
  set location [mean_location $register [unit_of [$register getName]]]
  if {$location eq ""} {
    utl::error FLW 954 "[$register getName] connects to no placed cell of its unit"
  }
  $register setLocation {*}$location
  set located($register) 1
}

foreach gate $added {
  set location [mean_location $gate ""]
  if {$location eq ""} {
    utl::error FLW 955 "[$gate getName] connects to no placed cell"
  }
  $gate setLocation {*}$location
}

# The start cells are locked while the new ones are legalized, so that they
# stay where they are, and take their own status back afterwards.
proc place_new {cells} {
  set block [ord::get_db_block]
  foreach cell $cells {
    $cell setPlacementStatus PLACED
    set new($cell) 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[info exists new($inst)]} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
place_new $new_cells
check_placement -verbose

# CLOCK AND SCAN CHAIN
# Each new register takes the clock leaf, the scan enable and the place in
# scan chain 7 of the nearest chain 7 register of its unit, just ahead of it.
set listing [open $::env(ECO_CHAINS_IN)]
set chains {}
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) (\S+)} $line -> index clock]} {
    dict set chains $index [list $clock {}]
  } else {
    dict set chains $index [list $clock [concat [lindex [dict get $chains $index] 1] [list $line]]]
  }
}
close $listing
lassign [dict get $chains 7] clock chain
if {$clock ne "axi_aclk"} {
  utl::error FLW 956 "scan chain 7 runs on $clock"
}

foreach register $new_registers {
  set unit [unit_of [$register getName]]/*
  lassign [$register getLocation] x y
  set nearest ""
  foreach name $chain {
    if {![string match $unit $name]} continue
    lassign [[$block findInst $name] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  set neighbour [$block findInst $nearest]

  set clock_net [[$neighbour findITerm CLK] getNet]
  [$register findITerm CLK] connect $clock_net
  set enable_net [[$neighbour findITerm SCE] getNet]
  [$register findITerm SCE] connect $enable_net

  set scan_net [[$neighbour findITerm SCD] getNet]
  [$register findITerm SCD] connect $scan_net
  set output [$register findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [$register getName]_scan_out]
  }
  [$neighbour findITerm SCD] disconnect
  [$neighbour findITerm SCD] connect [$output getNet]
  set chain [linsert $chain [lsearch -exact $chain $nearest] [$register getName]]
  puts "eco: [$register getName] on [$clock_net getName] ahead of $nearest in chain 7"
}
dict set chains 7 [list $clock $chain]

set listing [open $::env(ECO_CHAINS_OUT) w]
dict for {index entry} $chains {
  lassign $entry clock flops
  puts $listing "chain $index $clock [llength $flops]"
  puts $listing [join $flops \n]
}
close $listing

# CHECK
# The edited database is simulated under the same patterns, each register
# known by the name that revision A or B gives it, and every endpoint of
# revision B must take the same values there. The scan outputs are left
# out, since the netlists tie them low until the chains are stitched.
foreach inst [$old_block getInsts] {
  set placed [$block findInst [$inst getName]]
  if {[cone_leaf [lindex [$inst getITerms] 0]] && $placed ne "NULL"} {
    set register_alias($placed) [register_name $inst]
  }
}
foreach register $new_registers {
  set register_alias($register) [$register getName]
}

set mismatches 0
dict for {endpoint value} $new_endpoints {
  lassign $endpoint name pin
  if {$name eq "port" && [string match scan_out* $pin]} continue
  if {$name eq "port"} {
    set net [[$block findBTerm $pin] getNet]
  } else {
    set net [[$placed_register($name) findITerm $pin] getNet]
  }
  if {$net eq "NULL" || [net_value $net] != $value} {
    puts "eco: [join $endpoint /] differs from revision B after the edit"
    incr mismatches
  }
}
if {$mismatches > 0} {
  utl::error FLW 958 "$mismatches endpoints differ from revision B after the edit"
}
puts "eco: every endpoint but the scan outputs agrees with revision B"

# CHANGED NETS
# Every net on a pin of a new cell, and every net that lost a load.
set touched [lmap name $kept {
  if {[$block findNet $name] eq "NULL"} continue
  set name
}]
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
set touched [lsort -unique $touched]

# ROUTING
# Wires of every net whose pins changed are taken up, so that the detailed
# router builds them again along the new guides.
proc route_changed {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Revision A's own global routing ends with overflow that detailed routing
  # resolves, so the incremental routing may end with it too. A second
  # incremental routing wrote its congestion report under a garbled file
  # name, so none is asked for.
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

if {$::env(ECO_ROUTE)} {
  route_changed $touched

  # ANTENNAS
  # The start database's own antenna misses stay as revision A has them, so
  # only the changed nets are checked. A diode goes beside each input pin
  # that the checker names, and the net is routed again, up to three rounds,
  # since a net routed anew can break the rule elsewhere.
  set diodes {}
  for {set round 1} {$round <= 3} {incr round} {
    set violating {}
    foreach name $touched {
      if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
        lappend violating $name
      }
    }
    puts "eco: antenna round $round, [llength $violating] changed nets break an antenna rule"
    if {[llength $violating] == 0} break
    global_route -start_incremental
    set placed_now {}
    foreach name $violating {
      set report $::env(REPORTS_DIR)/eco_antenna_net.rpt
      check_antennas -net $name -verbose -report_file $report
      set listing [open $report]
      set pin ""
      set pins {}
      while {[gets $listing line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match "*VIOLATED*" $line] && $pin ne "" && $pin ni $pins} {
          lappend pins $pin
        }
      }
      close $listing
      set net [$block findNet $name]
      set before [llength $placed_now]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $pins} continue
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2] eco_diode_[llength $diodes]]
        [$diode findITerm DIODE] connect $net
        $diode setLocation {*}[[$iterm getInst] getLocation]
        lappend diodes $diode
        lappend placed_now $diode
      }
      if {[llength $placed_now] == $before} {
        puts "eco: no input of $name matches the pins that the antenna check names: $pins"
      }
    }
    puts "eco: antenna round $round, [llength $placed_now] diodes"
    if {[llength $placed_now] == 0} {
      global_route -end_incremental -allow_congestion
      break
    }
    place_new $placed_now
    route_changed $violating
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt
}

# FILL AND DATABASE
if {$::env(ECO_ROUTE)} {
  filler_placement $::env(FILL_CELLS)
  if {[env_var_equals USE_FILL 1]} {
    density_fill -rules $::env(FILL_CONFIG)
  }
}
global_connect
check_placement -verbose

puts "eco: [llength $new_registers] registers and [llength $added] gates added, [llength $removed] gates removed, [llength $touched] nets changed"
write_db $::env(ECO_OUT)
