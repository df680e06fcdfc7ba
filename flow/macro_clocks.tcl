# Macro clock pins just ahead of their registers
# A macro takes 50 ps of hold on its inputs and gives its read data 218 ps after its clock at every
# corner (the kit's fakeram views). Clocked after the registers that write it, a bank misses hold on its
# write data: 54 ps after them, 4,658 write-data inputs missed by up to 44 ps at FF (tree of run r05), more
# than hold repair could buffer. Clocked far ahead, its read data misses hold at the registers that take
# it: with every gate moved ahead of the tree builder's delay buffers (runs r11 and r13) the banks came
# about 390 ps ahead of those registers, and after routing 849 read-data endpoints missed hold by up to
# 116.6 ps at SS (run r13's sign-off).
# Each macro's gate is therefore moved up its branch of the tree, from buffer to buffer, to the lowest
# net from which the macro's clock pin comes no later than LEAD ps ahead of the earliest register that
# writes the macro (its address, enables and write data), at SS with placement parasitics. A gate whose
# macro is already early enough stays where the tree builder put it. The measured arrivals are printed
# for each macro. Buffers that then drive nothing are removed.
# needs: the built tree, both corners loaded (the tree step's session), the flow's constraints

set lsr_lead 80.0
set block [ord::get_db_block]

proc lsr_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc lsr_is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  if {[string match ICG* [$master getName]]} { return 0 }
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# registers whose outputs reach the given input pins through logic alone
proc lsr_writers {iterms} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend queue $net }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set key [$net getName]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver [lsr_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[lsr_is_register $inst]} {
      dict set found [$inst getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
  }
  return [dict keys $found]
}

# late arrival of clk_a (or the cfg clock divided from it) at a pin, in ps, the latest over the loaded corners
proc lsr_late_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} { error "macro_clocks: no pin $pin_name" }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {(\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    if {$clock ni {clk_a clk_cfg}} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  if {$found eq ""} { error "macro_clocks: no propagated clk_a arrival at $pin_name" }
  return $found
}

proc lsr_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
# arrivals are searched on the first timing query
sta::worst_slack_cmd max

set moved 0
set kept 0
set gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {\.sram_gate\.icg$|^coef_table\.copy\\\[\d\\\]\.macro_gate\.icg$} $name]} continue
  incr gates
  set gclk_net [[$inst findITerm GCLK] getNet]
  set macro NULL
  foreach load [$gclk_net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} { set macro [$load getInst] }
  }
  if {$macro eq "NULL"} { error "macro_clocks: $name drives no macro" }
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} { lappend inputs $iterm }
  }
  set writers {}
  foreach writer [lsr_writers $inputs] {
    if {[[[$block findInst $writer] getMaster] isBlock]} continue
    lappend writers $writer
  }
  if {![llength $writers]} { error "macro_clocks: no register writes [$macro getName]" }
  set earliest {}
  foreach writer $writers {
    set time [lsr_late_arrival "$writer/CLK"]
    if {$earliest eq "" || $time < $earliest} { set earliest $time }
  }
  set target [expr {$earliest - $lsr_lead}]
  set macro_pin "[$macro getName]/clk"
  set gate_pin [$inst findITerm CLK]
  # the gate and its net to the macro, as an offset from the gate's clock pin
  set offset [expr {[lsr_late_arrival $macro_pin] - [lsr_late_arrival [lsr_pin_name $gate_pin]]}]
  # candidates up the branch: each net with the arrival at one of its loads
  set net [$gate_pin getNet]
  set candidates [list [list $net [lsr_late_arrival [lsr_pin_name $gate_pin]]]]
  while {1} {
    set driver [lsr_driver $net]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    lappend candidates [list $net [lsr_late_arrival [lsr_pin_name $input]]]
  }
  set choice [lindex $candidates end]
  foreach candidate $candidates {
    if {[lindex $candidate 1] + $offset <= $target} { set choice $candidate; break }
  }
  set before [expr {[lindex $candidates 0 1] + $offset}]
  set after [expr {[lindex $choice 1] + $offset}]
  puts [format "macro_clocks: %s: %d writers, earliest at %.1f ps; clock pin %.1f -> %.1f ps (%d of %d nets up)" \
    [$macro getName] [llength $writers] $earliest $before $after [lsearch -exact $candidates $choice] [llength $candidates]]
  if {[lindex $choice 0] eq [$gate_pin getNet]} {
    incr kept
    continue
  }
  $gate_pin disconnect
  $gate_pin connect [lindex $choice 0]
  incr moved
}
if {$gates != 18} { error "macro_clocks: found $gates macro gates, expected 18" }
puts "macro_clocks: 18 macro gates, $moved moved up, $kept kept"

# Buffers that now drive nothing go, from the leaves up.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set iname [$inst getName]
    if {![string match delaybuf_* $iname] && ![string match clkbuf_* $iname]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set again 1
  }
}
puts "macro_clocks: $removed clock buffers without loads removed"
