# Macro clock pins ahead of their registers
# The tree builder balances the banks' and tables' gates as sinks of the top tree and pads their
# branches with delay buffers: a bank's clock pin came 54 ps after the registers that write it, and at
# the fast corner 4,658 write-data inputs then missed the macros' 50 ps hold by up to 44 ps (tree of run
# r05, placement parasitics), more than hold repair could buffer (RSZ-0060 at 13,323 buffers). Each
# macro's gate is clocked instead from the net ahead of its delay buffers, so that the macros' pins lead
# their registers, as the specification's floorplan section allows.

set block [ord::get_db_block]
proc lsr_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set moved 0
set skipped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {\.sram_gate\.icg$|^coef_table\.copy\\\[\d\\\]\.macro_gate\.icg$} $name]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set start $net
  # Walk up the gate's buffers to the root, and take the net ahead of the topmost delay buffer. The
  # gate's own driver may be a leaf buffer behind the delay chain (run r10: clkbuf_leaf_5 after
  # sixteen delay buffers, which put a bank's clock pin 80 ps after its write-data registers and left
  # 1,105 write-data inputs to hold repair), so the walk does not stop at the first other buffer.
  set target $net
  set chain 0
  while {1} {
    set driver [lsr_driver $net]
    if {$driver eq "NULL"} break
    set input [$driver findITerm A]
    if {$input eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    if {[string match delaybuf_* [$driver getName]]} {
      set target [$input getNet]
      incr skipped [expr {$chain + 1}]
      set chain 0
    } else {
      incr chain
    }
    set net [$input getNet]
  }
  incr moved
  if {$target eq $start} continue
  $pin disconnect
  $pin connect $target
}
if {$moved != 18} { error "macro_clocks: found $moved macro gates, expected 18" }
puts "macro_clocks: 18 macro gates, $skipped buffers bypassed"

# Delay buffers that now drive nothing go, from the leaves up.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set again 1
  }
}
puts "macro_clocks: $removed delay buffers without loads removed"
