# the library setup sets a thread count of its own, and the command line's is kept
set threads [ord::thread_count]
source [file dirname [info script]]/../flow/libraries.tcl
source [file dirname [info script]]/../flow/netlist_queries.tcl
set_thread_count $threads
set out_dir $::env(OUT_DIR)

read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# base placement
proc placement_record {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc clock_record {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    dict set record [$inst getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $record
}

# the wires of every net, to tell which nets the router moved
proc wire_record {block} {
  set record [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set shapes {}
    while {[set op [$decoder next]] != 12} {
      switch $op {
        4 - 5 { lappend shapes [$decoder getPoint] }
        7 { lappend shapes [[$decoder getTechVia] getName] }
        8 { lappend shapes [$decoder getRect] }
        0 - 1 - 2 - 3 { lappend shapes $op [[$decoder getLayer] getName] }
        default { lappend shapes $op }
      }
    }
    dict set record [$net getName] [join $shapes]
  }
  return $record
}

set base_placement [placement_record $block]
set base_clocks [clock_record $block]
set base_wires [wire_record $block]
puts "base: [dict size $base_placement] instances"

# logic
# a net's function is kept as a bit vector over all combinations of the flops and ports that it
# depends on, so that it compares with a function written from the RTL in one step. A cone of more
# than 22 signals is compared on 16384 random combinations instead.
proc pin_function {master pin} {
  global pin_functions
  set key $master/$pin
  if {![info exists pin_functions($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    set text [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
    set code ""
    if {$text ne "" && [llength [lmap input $inputs {
        set port [lindex [get_lib_pins -quiet */$master/$input] 0]
        if {$port ne "" && [get_property $port direction] eq "input"} continue
        set input }]] == 0} {
      if {[regexp {[^A-Za-z0-9_!*+() ]} $text]} { error "function $text of $key cannot be read" }
      set code [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$value(&)}]
      set code [regsub -all {\m1\M} [string map {! ~ * & + |} $code] (-1)]
    }
    set pin_functions($key) [list $code $inputs]
  }
  return $pin_functions($key)
}

# names as the RTL writes them, without the escapes of the database
proc plain {name} { string map {\\ {}} $name }

# a flop's signal carries the name of its register, and its QN pin the complement
proc leaf_signal {inst pin} {
  set master [$inst getMaster]
  if {[$master isSequential] && $pin in {Q QN}} {
    return [list [regsub {\$.*$} [plain [$inst getName]] {}] [expr {$pin eq "QN"}]]
  }
  return [list [plain [$inst getName]]/$pin 0]
}

# the cone is walked breadth first, so that each net keeps its least depth from the start
proc cone {net} {
  global cone_depth
  array unset cone_depth
  set nets {}
  set signals {}
  set queue [list [list $net 0]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net depth
    if {[info exists cone_depth([$net getName])]} continue
    set cone_depth([$net getName]) $depth
    lappend nets $net
    if {[llength $nets] > 4000} { error "the cone behind [$net getName] has no end in sight" }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      lappend signals [plain $driver]
      continue
    }
    if {$kind eq ""} { error "net [$net getName] has no driver" }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    lassign [pin_function [[$inst getMaster] getName] $pin] code inputs
    if {$code eq ""} {
      lappend signals [lindex [leaf_signal $inst $pin] 0]
      continue
    }
    foreach input $inputs {
      set input_net [[$inst findITerm $input] getNet]
      if {$input_net eq "NULL"} { error "pin [$inst getName]/$input is open" }
      lappend queue [list $input_net [expr {$depth + 1}]]
    }
  }
  list $nets [lsort -unique $signals]
}

proc logic_begin {signals} {
  global logic_tables logic_signals logic_mask logic_inputs
  array unset logic_tables
  array unset logic_signals
  set count [llength $signals]
  if {$count <= 22} {
    set width [expr {1 << $count}]
    set logic_inputs "all 2^$count inputs"
  } else {
    set width 16384
    set logic_inputs "16384 random inputs of $count signals"
    expr {srand(847)}
  }
  set logic_mask [expr {(1 << $width) - 1}]
  set index 0
  foreach signal $signals {
    if {$count <= 22} {
      set run [expr {1 << $index}]
      set table [expr {((1 << $run) - 1) << $run}]
      for {set size [expr {2 * $run}]} {$size < $width} {set size [expr {2 * $size}]} {
        set table [expr {$table | ($table << $size)}]
      }
    } else {
      set table 0
      for {set word 0} {$word < $width / 32} {incr word} {
        set table [expr {($table << 32) | int(rand() * 4294967296.0)}]
      }
    }
    set logic_signals($signal) $table
    incr index
  }
}

proc signal_table {signal} {
  global logic_signals
  if {![info exists logic_signals($signal)]} { error "signal $signal is not among those compared" }
  return $logic_signals($signal)
}

proc net_table {net} {
  global logic_tables
  set name [$net getName]
  if {[info exists logic_tables($name)]} { return $logic_tables($name) }
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} {
    set table [signal_table [plain $driver]]
  } elseif {$kind eq ""} {
    error "net $name has no driver"
  } else {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    lassign [pin_function [[$inst getMaster] getName] $pin] code inputs
    if {$code eq ""} {
      lassign [leaf_signal $inst $pin] signal inverted
      set table [signal_table $signal]
      if {$inverted} { set table [expr {~$table}] }
    } else {
      foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        if {$input_net eq "NULL"} { error "pin [$inst getName]/$input is open" }
        set value($input) [net_table $input_net]
      }
      set table [expr $code]
    }
  }
  set logic_tables($name) [expr {$table & $::logic_mask}]
}

# functions of the RTL are Tcl expressions over [s NAME], the register or port of that name
proc s {signal} {
  global logic_collect
  if {[info exists logic_collect]} {
    lappend logic_collect $signal
    return 0
  }
  signal_table $signal
}

proc bit {name index} { s "$name\[$index\]" }

proc field_is {name low high value} {
  set table -1
  for {set index $low} {$index <= $high} {incr index} {
    set signal [bit $name $index]
    set table [expr {$table & ((($value >> ($index - $low)) & 1) ? $signal : ~$signal)}]
  }
  return $table
}

proc parity {name low high} {
  set table 0
  for {set index $low} {$index <= $high} {incr index} {
    set table [expr {$table ^ [bit $name $index]}]
  }
  return $table
}

proc rtl_signals {codes} {
  global logic_collect
  set logic_collect {}
  foreach code $codes { uplevel #0 [list expr $code] }
  set found [lsort -unique $logic_collect]
  unset logic_collect
  return $found
}

proc rtl_table {code} {
  expr {[uplevel #0 [list expr $code]] & $::logic_mask}
}

# compares the cone behind a net together with the signals of the given functions
proc compare_cone {net codes} {
  lassign [cone $net] nets signals
  logic_begin [lsort -unique [concat $signals [rtl_signals $codes]]]
  return $nets
}

proc nets_carrying {nets code} {
  set expected [rtl_table $code]
  lmap net $nets { if {[net_table $net] != $expected} continue; set net }
}

# a term is taken where it is nearest the start of the cone, since buffers and inverters repeat
# it further back
proc nearest_terms {nets code} {
  global cone_depth
  set found [nets_carrying $nets $code]
  if {![llength $found]} { return {} }
  set least [tcl::mathfunc::min {*}[lmap net $found { set cone_depth([$net getName]) }]]
  lmap net $found { if {$cone_depth([$net getName]) != $least} continue; set net }
}

proc depth_text {net} { return "depth $::cone_depth([$net getName]) in the cone" }

# the terms of a cone are the outputs of its gates, not of its flops and ports
proc gate_nets {nets} {
  lmap net $nets {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin" || [[[$driver getInst] getMaster] isSequential]} continue
    set net
  }
}

proc exactly_once {what found} {
  if {[llength $found] != 1} { error "$what: found [llength $found] times, wanted exactly once" }
  lindex $found 0
}

proc driver_text {net} {
  lassign [net_driver $net] kind driver
  if {$kind eq "port"} { return "port $driver" }
  set inst [$driver getInst]
  return "[$inst getName] [regsub {_ASAP7.*$} [[$inst getMaster] getName] {}]"
}

set findings {}
proc found {what net text {basis ""}} {
  global findings
  set line [format "%-28s %-30s %-40s %s" $what [$net getName] "([driver_text $net])" $text]
  if {$basis ne ""} { append line ", equal on $basis" }
  puts "found $line"
  lappend findings $line
}

proc require_function {what net code text} {
  if {[net_table $net] != [rtl_table $code]} { error "$what ([$net getName]) is not $text" }
  found $what $net $text $::logic_inputs
}

proc insts_matching {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain [$inst getName]]]} { lappend found $inst }
  }
  return $found
}

proc load_centroid {net} {
  cells_centroid [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; $iterm getInst }]
}

proc nearest_distance {net point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nearest 1e30
  foreach iterm [$net getITerms] {
    set nearest [expr {min($nearest, [distance $point [inst_location [$iterm getInst] $dbu]])}]
  }
  return $nearest
}

# nets that repeat a net through buffers and inverters
proc repeater_tree {net} {
  set found [list $net]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} continue
      set outputs [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }]
      if {[llength $outputs] != 1} continue
      set output [lindex $outputs 0]
      lassign [pin_function [[$inst getMaster] getName] [[$output getMTerm] getName]] code inputs
      if {[llength $inputs] != 1 || $code ni [list {$value(A)} {~$value(A)}]} continue
      set next [$output getNet]
      if {$next eq "NULL" || $next in $found} continue
      lappend found $next
      lappend stack $next
    }
  }
  return $found
}

proc nearest_net {nets point} {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    set gap [nearest_distance $net $point]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

# spares
# a gate is free while every input sits on its group's tie net and its output drives nothing,
# and a flop while its D pin does
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(gate|flop)_([0-9]+)$} [$inst getName] -> group type index]} continue
  dict lappend members $group $inst
}
foreach group [lsort -integer [dict keys $members]] {
  set tie_net [$block findNet spare_${group}_tied]
  set free [dict create]
  foreach inst [lsort -dictionary -index 0 [lmap inst [dict get $members $group] { list [$inst getName] $inst }]] {
    set inst [lindex $inst 1]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[[$inst findITerm D] getNet] ne $tie_net} continue
      set kind flop_[clock_root [[$inst findITerm CLK] getNet]]
    } else {
      set busy 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} { set busy 1 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} { set busy 1 }
      }
      if {$busy} continue
      set kind [regsub {_ASAP7.*$} [$master getName] {}]
    }
    dict lappend free $kind $inst
  }
  dict set spares $group [dict create centre [cells_centroid [dict get $members $group]] free $free]
}
puts "spares: [dict size $spares] groups"

proc nearest_group {point needs} {
  global spares
  set best ""
  set best_distance 1e30
  dict for {group entry} $spares {
    set enough 1
    foreach {kind count} $needs {
      set free [dict get $entry free]
      if {![dict exists $free $kind] || [llength [dict get $free $kind]] < $count} { set enough 0 }
    }
    set gap [distance $point [dict get $entry centre]]
    if {$enough && $gap < $best_distance} {
      set best $group
      set best_distance $gap
    }
  }
  if {$best eq ""} { error "no spare group has $needs" }
  return $best
}

set used {}
proc take {group kind change role {inst ""}} {
  global spares used
  set free [dict get $spares $group free $kind]
  if {$inst eq ""} { set inst [lindex $free 0] }
  dict set spares $group free $kind [lsearch -all -inline -exact -not $free $inst]
  lappend used [list $change [$inst getName] $kind $group $role]
  return $inst
}

# two free flops of which the second follows the first on its scan chain, as the flow keeps the
# stages of a synchronizer, or else the first two
proc chained_pair {group kind} {
  global spares
  set free [dict get $spares $group free $kind]
  foreach first $free {
    set output [[$first findITerm QN] getNet]
    foreach second $free {
      if {$output ne "NULL" && [[$second findITerm SI] getNet] eq $output} { return [list $first $second] }
    }
  }
  lrange $free 0 1
}

# edits
# dont_touch is lifted from the cells and nets that are rewired and set again after the route
set touched [dict create]
set driven {}
set created {}
set lifted {}
proc lift {object} {
  global lifted
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend lifted $object
  }
}

proc rewire {inst pin net} {
  global touched driven
  if {$pin eq "CLK"} { error "clock pins stay as they are" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  lift $inst
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lift $old
    $iterm disconnect
    dict set touched [$old getName] 1
  }
  if {$net ne "NULL"} {
    lift $net
    $iterm connect $net
    dict set touched [$net getName] 1
    if {[$iterm isOutputSignal]} { lappend driven [$net getName] }
  }
}

proc new_net {name} {
  global block created
  if {[$block findNet $name] ne "NULL"} { error "net $name is there already" }
  lappend created $name
  odb::dbNet_create $block $name
}

proc tie_driver {net prefix value} {
  lassign [net_driver $net] kind driver
  if {$kind ne "pin"} { error "[$net getName] is not driven by a cell" }
  set inst [$driver getInst]
  lassign [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] code inputs
  if {![string match $prefix* [$inst getName]] || $code ne $value} {
    error "[$net getName] is driven by [$inst getName], not by its tie cell"
  }
  return $inst
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# change 1: clear_owner = apply & read_shared in each lane
foreach lane {0 1} {
  set prefix decode_lane$lane
  set flag [$block findNet $prefix.clear_owner_flag]
  set apply [$block findNet $prefix.apply]
  set read_shared [$block findNet $prefix.read_shared]
  foreach net [list $flag $apply $read_shared] name {clear_owner_flag apply read_shared} {
    if {$net eq "NULL"} { error "no net $prefix.$name" }
  }
  set tie [tie_driver $flag $prefix.clear_owner_tie 0]
  found "$prefix.clear_owner_flag" $flag "tie-low, [llength [$flag getITerms]] pins"

  set apply_rtl "~\[parity dispatch.lane${lane}_data 0 63\]"
  set read_shared_rtl "\[field_is dispatch.lane${lane}_data 37 40 0\]"
  compare_cone $apply [list $apply_rtl]
  require_function "$prefix.apply" $apply $apply_rtl "!(^lane${lane}_data\[63:0\])"
  compare_cone $read_shared [list $read_shared_rtl]
  require_function "$prefix.read_shared" $read_shared $read_shared_rtl "lane${lane}_data\[40:37\] == 0"

  set sources [cells_centroid [lmap net [list $apply $read_shared] { [lindex [net_driver $net] 1] getInst }]]
  set loads [load_centroid $flag]
  set middle [list [expr {([lindex $sources 0] + [lindex $loads 0]) / 2}] [expr {([lindex $sources 1] + [lindex $loads 1]) / 2}]]
  set group [nearest_group $middle {AND2x2 1}]
  set gate [take $group AND2x2 1 "lane $lane clear_owner"]
  # a freed tie cell keeps a net of its own, since the sign-off counts a cell with no connected
  # pin as removed
  rewire $tie L [new_net $prefix.clear_owner_tie_freed]
  rewire $gate A $apply
  rewire $gate B $read_shared
  rewire $gate Y $flag
}

# change 2: register ring side
set count_enable [exactly_once "count_enable register" [insts_matching $block {^registers\.count_enable(\$.*)?$}]]
set ring_out [exactly_once "reg_ring_out\[0\] register" [insts_matching $block {^registers\.reg_ring_out\[0\](\$.*)?$}]]
set control_write_rtl {([s reg_ring_in_valid] & [s cfg_rst_sync] & [field_is registers.flit_index 0 1 2]
  & [s registers.packet_match] & [s registers.packet_write] & [field_is registers.address 0 7 1])}
set control_write_text "reg_ring_in_valid & cfg_rst_n & flit_index == 2 & packet_match & packet_write & address == 0x01"
set count_enable_rtl [string map [list %write% $control_write_rtl] \
  {~[s cfg_rst_sync] | (%write% & [bit reg_ring_in 1]) | (~%write% & [s registers.count_enable])}]
set reset_rtl {~[s cfg_rst_sync]}
set address_rtl {[field_is registers.address 0 7 1]}

set count_enable_d [[$count_enable findITerm D] getNet]
set nets [gate_nets [compare_cone $count_enable_d [list $count_enable_rtl]]]
require_function "count_enable next" $count_enable_d $count_enable_rtl "!cfg_rst_n | control_write ? reg_ring_in\[1\] : count_enable"
set control_write [exactly_once "control_write" [nearest_terms $nets $control_write_rtl]]
found "control_write" $control_write "$control_write_text, [depth_text $control_write]" $::logic_inputs
set control_write_n [nearest_terms $nets "~$control_write_rtl"]
if {[llength $control_write_n] > 1} { error "!control_write: found [llength $control_write_n] times" }
if {[llength $control_write_n]} {
  found "!control_write" $control_write_n "!control_write, [depth_text $control_write_n]" $::logic_inputs
}
set cfg_reset [exactly_once "cfg reset, active high" [nearest_terms $nets $reset_rtl]]
found "cfg reset, active high" $cfg_reset "!cfg_rst_n, [depth_text $cfg_reset]" $::logic_inputs
set address_1 [exactly_once "address 0x01 term" [nearest_terms $nets $address_rtl]]
found "address 0x01 term" $address_1 "address == 0x01, [depth_text $address_1]" $::logic_inputs

# the read mux of reg_ring_out[0], which ANDs the read value with data_flit & packet_match
set read_value_rtl {([field_is registers.address 0 7 0] & [bit stop_id 0])
  | ([field_is registers.address 0 7 2] & [s registers.snapshot_busy])}
foreach {address register index} {4 snoops 0 5 snoops 8 6 snoops 16 7 snoops 24 8 forwards 0 9 forwards 8
    10 forwards 16 11 forwards 24 12 parity 0 13 parity 8 14 hold 0 15 hold 8} {
  append read_value_rtl "\n  | (\[field_is registers.address 0 7 $address\] & \[bit registers.${register}_shadow $index\])"
}
set read_value_rtl ($read_value_rtl)
set read_text "case (address) 0x00: stop_id\[0\], 0x02: snapshot_busy, 0x04 to 0x0f: shadow bits, else 0"
set ring_out_template {(([field_is registers.flit_index 0 1 2] & [s registers.packet_match] & %read%)
  | (~([field_is registers.flit_index 0 1 2] & [s registers.packet_match]) & [bit reg_ring_in 0]))}
set ring_out_d [[$ring_out findITerm D] getNet]
set nets [gate_nets [compare_cone $ring_out_d [list [string map [list %read% $read_value_rtl] $ring_out_template]]]]
require_function "reg_ring_out\[0\] next" $ring_out_d [string map [list %read% $read_value_rtl] $ring_out_template] \
  "data_flit & packet_match ? read_value\[0\] : reg_ring_in\[0\]"
set read_term [exactly_once "read_value\[0\]" [nearest_terms $nets $read_value_rtl]]
found "read_value\[0\]" $read_term "$read_text, [depth_text $read_term]" $::logic_inputs
set mux_pins [lmap iterm [$read_term getITerms] {
  if {![$iterm isInputSignal]} continue
  set output [lindex [lmap pin [[$iterm getInst] getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
  if {$output eq "" || [$output getNet] ni $nets} continue
  list [$iterm getInst] [[$iterm getMTerm] getName]
}]
if {![llength $mux_pins]} { error "read_value\[0\] enters no gate of the read mux" }

set ring_in_port [$block findBTerm reg_ring_in\[0\]]
set ring_in_net [$ring_in_port getNet]
set input_buffer [exactly_once "input buffer of reg_ring_in\[0\]" [lmap iterm [$ring_in_net getITerms] { $iterm getInst }]]
set ring_in_nets [repeater_tree [[lindex [lmap pin [$input_buffer getITerms] {
  if {![$pin isOutputSignal]} continue; set pin }] 0] getNet]]

# the cfg_clk flop comes from the spare group nearest the register logic, and its gates from the
# group nearest that flop
set ring_logic [cells_centroid [concat [list $count_enable] [lmap net [list $control_write $cfg_reset $address_1 $read_term] {
  [lindex [net_driver $net] 1] getInst }]]]
set cfg_group [nearest_group $ring_logic {flop_cfg_clk 1}]
set gate_needs {INVx1 2 AOI22x1 1 NOR2x1 1 AO21x1 1}
if {![llength $control_write_n]} { set gate_needs {INVx1 3 AOI22x1 1 NOR2x1 1 AO21x1 1} }
set gate_group [nearest_group [dict get $spares $cfg_group centre] $gate_needs]
logic_begin [list reg_ring_in\[0\]]
set ring_in [nearest_net [nets_carrying $ring_in_nets {[bit reg_ring_in 0]}] [dict get $spares $gate_group centre]]
if {$ring_in eq ""} { error "no buffered copy of reg_ring_in\[0\]" }
require_function "reg_ring_in\[0\] buffered" $ring_in {[bit reg_ring_in 0]} \
  "reg_ring_in\[0\], nearest of [llength $ring_in_nets] nets behind [$input_buffer getName]"

# change 2: core side
# the tie-high cell drives second_pick_permit itself, or a flag that a permit register samples
set core_reset_flop [exactly_once "core reset register" [insts_matching $block {^core_rst_sync(\$.*)?$}]]
set permit_tie [exactly_once "second_pick tie cell" [insts_matching $block {^second_pick_tie\.}]]
set permit [lindex [lmap pin [$permit_tie getITerms] { if {![$pin isOutputSignal]} continue; $pin getNet }] 0]
if {$permit eq "" || $permit eq "NULL"} { error "[$permit_tie getName] drives no net" }
tie_driver $permit second_pick_tie (-1)
found "second_pick tie net" $permit "tie-high, loads: [join [lmap iterm [$permit getITerms] {
  if {[$iterm isOutputSignal]} continue; string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] {, }]"
set core_group [nearest_group [load_centroid $permit] {flop_core_clk 2 AND2x2 1 NOR2x1 1 BUFx2 1}]
set core_centre [dict get $spares $core_group centre]
set tree [repeater_tree [[$core_reset_flop findITerm QN] getNet]]
logic_begin core_rst_sync
set core_reset_n [nearest_net [nets_carrying $tree {[s core_rst_sync]}] $core_centre]
set core_reset [nearest_net [nets_carrying $tree {~[s core_rst_sync]}] $core_centre]
if {$core_reset_n eq "" || $core_reset eq ""} { error "the core reset tree lacks one polarity" }
found "core reset_n" $core_reset_n "core_rst_n, nearest of [llength $tree] reset tree nets" $::logic_inputs
found "core reset, active high" $core_reset "!core_rst_n, nearest of [llength $tree] reset tree nets" $::logic_inputs

# change 2: cells
set flop [take $cfg_group flop_cfg_clk 2 "SINGLE_PICK register"]
set output_inverter [take $gate_group INVx1 2 "single_pick"]
set select [take $gate_group AOI22x1 2 "write or hold, inverted"]
set reset_gate [take $gate_group NOR2x1 2 "reset"]
set value_inverter [take $gate_group INVx1 2 "read-back value"]
set read_gate [take $gate_group AO21x1 2 "read mux bit 0"]
if {![llength $control_write_n]} {
  set write_inverter [take $gate_group INVx1 2 "!control_write"]
  set control_write_n [new_net control_write_n]
  rewire $write_inverter A $control_write
  rewire $write_inverter Y $control_write_n
}
lassign [chained_pair $core_group flop_core_clk] stage1 stage2
take $core_group flop_core_clk 2 "synchronizer stage 1" $stage1
take $core_group flop_core_clk 2 "synchronizer stage 2" $stage2
set stage1_gate [take $core_group AND2x2 2 "stage 1 reset"]
set stage2_gate [take $core_group NOR2x1 2 "stage 2 reset"]
set permit_buffer [take $core_group BUFx2 2 "second_pick driver"]

# one spare INVx1 cannot drive SINGLE_PICK across the die to the synchronizer within the slew
# limit, so a spare buffer from the group nearest the middle repeats it
set gate_centre [dict get $spares $gate_group centre]
set middle [list [expr {([lindex $gate_centre 0] + [lindex $core_centre 0]) / 2}] \
  [expr {([lindex $gate_centre 1] + [lindex $core_centre 1]) / 2}]]
set repeater_group [nearest_group $middle {BUFx2 1}]
set repeater [take $repeater_group BUFx2 2 "single_pick repeater"]

set single_pick_next [new_net single_pick_next]
set single_pick [new_net single_pick]
set single_pick_far [new_net single_pick_far]
set value_n [new_net single_pick_value_n]
set value [new_net single_pick_value]
set read_bit [new_net control_read_bit0]
set sync_stage1 [new_net single_pick_sync_stage1]
set sync_stage2 [new_net single_pick_sync_stage2]

rewire $flop D $single_pick_next
rewire $output_inverter A [output_net $flop $block]
rewire $output_inverter Y $single_pick
rewire $select A1 $ring_in
rewire $select A2 $control_write
rewire $select B1 $single_pick
rewire $select B2 $control_write_n
rewire $select Y $value_n
rewire $reset_gate A $value_n
rewire $reset_gate B $cfg_reset
rewire $reset_gate Y $single_pick_next
rewire $value_inverter A $value_n
rewire $value_inverter Y $value
rewire $read_gate A1 $address_1
rewire $read_gate A2 $value
rewire $read_gate B $read_term
rewire $read_gate Y $read_bit
foreach pin $mux_pins { rewire {*}$pin $read_bit }

rewire $repeater A $single_pick
rewire $repeater Y $single_pick_far

rewire $stage1 D $sync_stage1
rewire $stage1_gate A $single_pick_far
rewire $stage1_gate B $core_reset_n
rewire $stage1_gate Y $sync_stage1
rewire $stage2 D $sync_stage2
rewire $stage2_gate A [output_net $stage1 $block]
rewire $stage2_gate B $core_reset
rewire $stage2_gate Y $sync_stage2
rewire $permit_tie H [new_net second_pick_tie_freed]
rewire $permit_buffer A [output_net $stage2 $block]
rewire $permit_buffer Y $permit

# edited logic against the RTL
set single_pick_name [lindex [leaf_signal $flop QN] 0]
set next_rtl [string map [list %write% $control_write_rtl %flop% $single_pick_name] \
  {([s cfg_rst_sync] & ((%write% & [bit reg_ring_in 0]) | (~%write% & [s %flop%])))}]
compare_cone $single_pick_next [list $next_rtl]
require_function "SINGLE_PICK next" $single_pick_next $next_rtl "cfg_rst_n & (control_write ? reg_ring_in\[0\] : single_pick)"
set read_b_rtl [string map [list %write% $control_write_rtl %flop% $single_pick_name %read% $read_value_rtl] \
  {(%read% | ([field_is registers.address 0 7 1] & ((%write% & [bit reg_ring_in 0]) | (~%write% & [s %flop%]))))}]
set ring_out_b_rtl [string map [list %read% $read_b_rtl] $ring_out_template]
compare_cone $ring_out_d [list $ring_out_b_rtl]
require_function "reg_ring_out\[0\] next" $ring_out_d $ring_out_b_rtl \
  "data_flit & packet_match ? read_value\[0\] with 0x01: control_write ? reg_ring_in\[0\] : single_pick : reg_ring_in\[0\]"
compare_cone $count_enable_d [list $count_enable_rtl]
require_function "count_enable next" $count_enable_d $count_enable_rtl "unchanged"
set stage1_name [lindex [leaf_signal $stage1 QN] 0]
set stage2_name [lindex [leaf_signal $stage2 QN] 0]
compare_cone $sync_stage1 [list "\[s core_rst_sync\] & \[s $single_pick_name\]"]
require_function "synchronizer stage 1 next" $sync_stage1 "\[s core_rst_sync\] & \[s $single_pick_name\]" "core_rst_n & single_pick"
compare_cone $sync_stage2 [list "\[s core_rst_sync\] & \[s $stage1_name\]"]
require_function "synchronizer stage 2 next" $sync_stage2 "\[s core_rst_sync\] & \[s $stage1_name\]" "core_rst_n & stage 1"
compare_cone $permit [list "~\[s $stage2_name\]"]
require_function "second_pick tie net" $permit "~\[s $stage2_name\]" "!stage 2"
foreach lane {0 1} {
  set flag [$block findNet decode_lane$lane.clear_owner_flag]
  set flag_rtl "~\[parity dispatch.lane${lane}_data 0 63\] & \[field_is dispatch.lane${lane}_data 37 40 0\]"
  compare_cone $flag [list $flag_rtl]
  require_function "decode_lane$lane.clear_owner_flag" $flag $flag_rtl "apply & read_shared"
}

foreach change {1 2} {
  set count [llength [lsearch -all -index 0 $used $change]]
  puts "change $change: $count spare cells"
  if {$count > 30} { error "change $change takes $count spare cells, more than 30" }
}

# route the touched nets again
set touched_names [lsort -dictionary [dict keys $touched]]
foreach name $touched_names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
# antennas are mended with metal alone, since a diode would be a new cell
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out_dir/route_drc.rpt -bridge_antennas
set violations [finish_route]
puts "route violations left: $violations"
set wiring_faults [check_wiring]
foreach object $lifted { $object setDoNotTouch 1 }
if {$violations != 0} { error "the router left $violations violations" }

# nothing below V1 moves
proc m1_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes 0
  set points 0
  # decoder codes: 0 to 3 start a path, 4 and 5 are points, 6 and 7 vias, 8 a patch, 12 the end
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2 3 6 7}} { set points 0 }
    set layer [$decoder getLayer]
    if {$layer eq "NULL" || [$layer getRoutingLevel] != 1} continue
    if {$op in {4 5}} {
      incr points
      if {$points > 1} { incr shapes }
    } elseif {$op == 8} {
      incr shapes
    }
  }
  return $shapes
}

set m1 0
set unrouted {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
  incr m1 [m1_shapes $net]
}
if {[llength $unrouted]} { error "touched nets left without wire: $unrouted" }
if {$m1} { error "$m1 M1 shapes on the touched nets" }

set moved {}
set placement [placement_record $block]
if {[dict size $placement] != [dict size $base_placement]} {
  error "[dict size $placement] instances, the base has [dict size $base_placement]"
}
dict for {name record} $base_placement {
  if {![dict exists $placement $name] || [dict get $placement $name] ne $record} { lappend moved $name }
}
if {[llength $moved]} { error "instances changed from the base: [lrange $moved 0 19]" }
if {[clock_record $block] ne $base_clocks} { error "a clock pin changed its net" }
set rerouted {}
dict for {name shapes} [wire_record $block] {
  if {[dict exists $touched $name]} continue
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $shapes} { lappend rerouted $name }
}
puts "wires of other nets that the router moved: [llength $rerouted]"

# outputs, written before extraction as the final stage does
write_db $out_dir/srs_stop.odb
write_def $out_dir/srs_stop.def
write_verilog $out_dir/srs_stop.v
set gds_dir $::platform/gds
write_gds -tech $::platform/KLayout/asap7.lyt -allow_empty {fake.*} \
  -cells [list $gds_dir/asap7sc7p5t_28_R_220121a.gds $gds_dir/asap7sc7p5t_28_L_220121a.gds \
    $gds_dir/asap7sc7p5t_28_SL_220121a.gds $gds_dir/asap7sc7p5t_28_SRAM_220121a.gds] \
  $out_dir/srs_stop.gds

# extracted timing
set rules $::platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $rules
write_spef $out_dir/srs_stop.spef
read_flow_constraints $::env(SDC)
set_case_analysis 0 [get_ports scan_en]

# electrical limits
# each touched net is held to Liberty's and the constraints' slew, capacitance and fanout limits
# at both corners, since the repair that meets them in the flow does not run here
proc net_limits {name} {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    return {}
  }
  sta::redirect_string_begin
  report_check_types -net $net -max_slew -max_capacitance -max_fanout -verbose
  set text [sta::redirect_string_end]
  set checks {}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} continue
    if {[regexp {^Pin (\S+)} $line -> pin]} { set where $pin }
    if {[regexp {^Slack\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack verdict]} {
      if {$check eq ""} { error "limit report of $name: a slack without its check" }
      lappend checks [list $check $slack $verdict $where]
      set check ""
    }
  }
  if {![llength [lsearch -all -index 0 $checks slew]]} { error "limit report of $name has no slew check:\n$text" }
  return $checks
}

set limit_lines {}
set limit_faults {}
foreach name [lsort -dictionary [dict keys $touched]] {
  foreach entry [net_limits $name] {
    lassign $entry check slack verdict pin
    lappend limit_lines [format "%-30s %-12s %9.2f  %-8s %s" $name $check $slack $verdict $pin]
    if {$verdict ne "MET"} { lappend limit_faults "$name $check $slack at $pin" }
  }
}
set slew_faults [sta::max_slew_violation_count]
set fanout_faults [sta::max_fanout_violation_count]
puts "electrical: [llength $limit_faults] faults on touched nets, $slew_faults slew and $fanout_faults fanout faults in the block"

proc worst_slack {delay scene} {
  set worst NaN
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "NaN" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc through_paths {name delay scene} {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq ""} { return {} }
  set paths [dict create]
  foreach end [find_timing_paths -through $net -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set slack [sta::time_sta_ui [$end slack]]
    set key [list [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
    if {![dict exists $paths $key] || $slack < [dict get $paths $key]} { dict set paths $key $slack }
  }
  lsort -real -index 0 [lmap {key slack} $paths { list $slack {*}$key }]
}

# failing endpoints by the change whose spare cells their worst path passes, else by the touched
# net that it passes
proc failing_ends {delay scene owners touched} {
  set count [dict create]
  set others {}
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set owner ""
    set pins [[$end path] pins]
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set inst [get_full_name [$pin instance]]
      if {[dict exists $owners $inst]} { set owner [dict get $owners $inst] }
    }
    if {$owner eq ""} {
      set owner "no touched net"
      foreach pin $pins {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $touched $net]} { set owner "touched net $net" }
      }
      lappend others [format "%.1f %s, %s" [sta::time_sta_ui [$end slack]] [get_full_name [$end endpoint]] $owner]
    }
    dict incr count $owner
  }
  list $count $others
}

set setup_wns [worst_slack max slow]
set hold_wns [worst_slack min fast]
set owners [dict create]
foreach cell $used { dict set owners [lindex $cell 1] "change [lindex $cell 0]" }
lassign [failing_ends max slow $owners $touched] setup_failing setup_others
lassign [failing_ends min fast $owners $touched] hold_failing hold_others
set change_worst [dict create]
foreach change {1 2} {
  set pins [get_pins [lmap cell [lsearch -all -inline -index 0 $used $change] { string cat [lindex $cell 1] /* }]]
  set outputs [lmap pin $pins { if {[get_property $pin direction] ne "output"} continue; set pin }]
  foreach delay {max min} scene {slow fast} check {setup hold} {
    set end [lindex [find_timing_paths -through $outputs -path_delay $delay -scenes $scene -sort_by_slack] 0]
    dict set change_worst $change $check [expr {$end eq "" ? "none" : [format "%.1f %s -> %s" [sta::time_sta_ui [$end slack]] \
      [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]}]
  }
}
set loop_flops [pick_loop_flops [get_cells dispatch.*]]
set loop_slack [pick_loop_slack $loop_flops]
report_checks -path_delay max -from $loop_flops -to $loop_flops -group_path_count 5 -fields {fanout capacitance} -digits 1 > $out_dir/pick_loop.txt
file delete $out_dir/new_paths.txt
foreach name [lsort -unique $driven] {
  report_checks -through [get_nets $name] -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 1 >> $out_dir/new_paths.txt
  report_checks -through [get_nets $name] -path_delay min -scenes fast -digits 1 >> $out_dir/new_paths.txt
}

# summary
# every path goes to revb_paths.txt, and the summary keeps the three worst of each net and check
set summary [open $out_dir/revb.txt w]
puts $summary "base $::env(INPUT_DB)"
foreach change {1 2} {
  set cells [lsearch -all -inline -index 0 $used $change]
  set gates [llength [lsearch -all -inline -index 2 -not -glob $cells flop_*]]
  puts $summary "\nchange $change: [llength $cells] spare cells, $gates gates and [expr {[llength $cells] - $gates}] flops"
  foreach cell $cells {
    lassign $cell - name kind group role
    puts $summary [format "  %-20s %-14s group %-3s %s" $name $kind $group $role]
  }
  puts $summary "  worst setup (slow) [dict get $change_worst $change setup]"
  puts $summary "  worst hold (fast) [dict get $change_worst $change hold]"
}
puts $summary "\nnets found"
foreach line $findings { puts $summary "  $line" }
puts $summary "\ntouched nets [llength $touched_names]: [join $touched_names { }]"
puts $summary "new nets: [join $created { }]"
puts $summary "route_violations $violations"
puts $summary "wiring_faults $wiring_faults"
puts $summary "m1_shapes_on_touched_nets $m1"
puts $summary "instances [dict size $placement], masters, locations and orientations as in the base"
puts $summary "other_nets_moved_by_router [llength $rerouted]: [join $rerouted { }]"
puts $summary "setup_wns_ps [format %.1f $setup_wns] (slow)"
puts $summary "hold_wns_ps [format %.1f $hold_wns] (fast)"
foreach check {setup hold} failing [list $setup_failing $hold_failing] others [list $setup_others $hold_others] {
  puts $summary "${check}_failing_endpoints [expr {[llength $failing] ? [join [lmap {owner count} $failing { string cat "$count through " $owner }] {, }] : 0}]"
  foreach line $others { puts $summary "  not through a spare cell: $line" }
}
puts $summary "pick_loop_slack_ps [format %.1f $loop_slack] ([llength $loop_flops] registers, slow)"
puts $summary "electrical_faults_on_touched_nets [llength $limit_faults]"
puts $summary "slew_faults_in_block $slew_faults"
puts $summary "fanout_faults_in_block $fanout_faults"
puts $summary "\nelectrical limits of the touched nets, worst pin of each check over both corners, slack in ps, fF or loads"
foreach line $limit_lines { puts $summary "  $line" }
puts $summary "\npaths through the touched nets, worst path to each endpoint"
puts $summary [format "%-30s %-6s %9s %8s  %s" net check endpoints slack_ps "startpoint -> endpoint"]
set details [open $out_dir/revb_paths.txt w]
puts $details [format "%-30s %-6s %8s  %s" net check slack_ps "startpoint -> endpoint"]
foreach name $touched_names {
  foreach delay {max min} scene {slow fast} check {setup hold} {
    set paths [through_paths $name $delay $scene]
    foreach path $paths {
      lassign $path slack start end
      puts $details [format "%-30s %-6s %8.1f  %s -> %s" $name $check $slack $start $end]
    }
    foreach path [lrange $paths 0 2] {
      lassign $path slack start end
      puts $summary [format "%-30s %-6s %9d %8.1f  %s -> %s" $name $check [llength $paths] $slack $start $end]
    }
  }
}
close $details
close $summary
if {[llength $limit_faults] || $slew_faults || $fanout_faults} {
  error "electrical limits broken: [join $limit_faults {, }]; $slew_faults slew and $fanout_faults fanout faults in the block"
}
puts "revb: [llength $used] spare cells, $violations route violations, setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps, pick loop [format %.1f $loop_slack] ps"
