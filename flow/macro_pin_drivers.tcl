# Macro input pins get drivers of their own before hold repair.
# Synthesis shares one inverter or buffer between a register's macro input pins and its other loads.
# Hold repair walks a failing path from its start and puts its delay cells at the first driver whose
# loads miss hold: for a macro's write data that is the register's output, ahead of the shared
# inverter, so the delay stands in the register's other paths too (run r38: two HB4xp67, 120.0 and
# 132.6 ps, at store[3].store_column.write_slot[1].held_data[240] for the bank's write data, in its
# path through the newest-word choice and the tag compare to race_guard.port[3].word[0], -110.7 ps).
# Here each inverter or buffer at a register's output whose fanout (through further inverters,
# buffers and hold cells) reaches both macro input pins and other pins is copied (hold cells are
# followed but not copied): the copy, on the same input net,
# takes the loads that reach no macro pin, and a load that reaches both is split the same way below
# it. The original keeps the macro branch alone, where hold repair then puts its cells. The logic is
# unchanged (the copy computes the same function of the same net).
# usage: source this file, then split_macro_pin_drivers BLOCK (after placement; the caller legalizes)

proc macro_drivers_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc macro_drivers_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# kind of a load pin: macro (reaches macro input pins alone), other (reaches none) or mixed
proc macro_drivers_kind {iterm depth} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {$depth > 8 || ![macro_drivers_is_repeater $inst]} { return other }
  set out [macro_drivers_output $inst]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { return other }
  set kinds {}
  foreach load [[$out getNet] getITerms] {
    if {![$load isInputSignal]} { continue }
    set kind [macro_drivers_kind $load [expr {$depth + 1}]]
    if {$kind eq "mixed"} { return mixed }
    if {$kind ni $kinds} { lappend kinds $kind }
  }
  if {[llength $kinds] == 2} { return mixed }
  if {$kinds eq "macro"} { return macro }
  return other
}

# inst (a repeater whose loads are mixed) keeps its macro branch; a copy on in_net takes the rest
proc macro_drivers_split {block inst in_net} {
  set copy_name "macro_split_$::macro_drivers_count"
  incr ::macro_drivers_count
  set copy [odb::dbInst_create $block [$inst getMaster] $copy_name]
  set copy_net [odb::dbNet_create $block "${copy_name}_net"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { [$copy findITerm [[$iterm getMTerm] getName]] connect $in_net }
  }
  [macro_drivers_output $copy] connect $copy_net
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  set out_net [[macro_drivers_output $inst] getNet]
  foreach load [$out_net getITerms] {
    if {![$load isInputSignal]} { continue }
    switch [macro_drivers_kind $load 0] {
      macro {}
      other { $load disconnect; $load connect $copy_net }
      mixed { macro_drivers_split $block [$load getInst] $copy_net }
    }
  }
}

proc split_macro_pin_drivers {block} {
  set ::macro_drivers_count 0
  foreach name [lmap inst [$block getInsts] {$inst getName}] { if {[string match macro_split_* $name]} { incr ::macro_drivers_count } }
  set before $::macro_drivers_count
  set registers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} { continue }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
      set net [$out getNet]
      set found 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} { continue }
        if {![regexp {^(BUF|INV)} [[[$load getInst] getMaster] getName]]} { continue }
        if {[macro_drivers_kind $load 0] eq "mixed"} {
          macro_drivers_split $block [$load getInst] $net
          set found 1
        }
      }
      incr registers $found
    }
  }
  puts "macro_pin_drivers: [expr {$::macro_drivers_count - $before}] inverters and buffers copied at $registers register outputs"
}
