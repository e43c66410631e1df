# a layout whose chain ends on a synchronizer's first stage: its scan output is moved to the first
# stage's QN and the second stage's scan input is left open
source [file dirname [info script]]/layout_case.tcl

proc next_scan {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
    if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set found [next_scan [[$inst findITerm Y] getNet]]
      if {[llength $found]} { return $found }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
  }
  return {}
}

set first ""
foreach inst [$block getInsts] {
  if {[regexp {\.stage1(\$\S*)?$} [$inst getName]]} { set first $inst; break }
}
if {$first eq ""} { error "no synchronizer first stage found" }
set stage_net [[$first findITerm QN] getNet]
set second [lindex [next_scan $stage_net] 1]
set net $stage_net
for {set step 0} {$step < 5000} {incr step} {
  lassign [next_scan $net] kind target
  if {$kind ne "flop"} break
  set net [[$target findITerm QN] getNet]
}
if {$kind ne "port"} { error "the chain of [$first getName] reaches no scan output" }
[$second findITerm SI] disconnect
$target disconnect
$target connect $stage_net
puts "[$target getName] now ends on [$first getName], [$second getName] SI open"
write_def $::env(BAD_DEF)
