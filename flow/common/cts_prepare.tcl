# CLOCK WIRE ESTIMATE
# The platform's clock wire figure is about 51 ohm/um. The tree's upper nets
# run on M5, so the tree is sized against that layer.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros' clock pins a tree of their own,
# clocked well ahead of the flops. They are taken off the clock net here and
# hung on the register tree in cts_repair.tcl. A macro whose clock comes
# through its own clock gate stays on the gate, and the gate's clock pin is
# taken off instead, so that the gate takes the place of the macro's leaf
# buffer. Each entry is {clock pin taken off, its net, macro clock pin}.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "" || ![get_property $pin is_clock]} continue
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne ""} {
      if {[llength [$net getITerms]] != 2} {
        error "cts_prepare: clock gate [$gate getName] drives more than [$inst getName]"
      }
      set gate_clock [$gate findITerm CLK]
      lappend ::macro_clock_pins [list $gate_clock [[$gate_clock getNet] getName] $iterm]
      $gate_clock disconnect
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName] $iterm]
    $iterm disconnect
  }
}
utl::info FLW 911 "cts_prepare: [llength $::macro_clock_pins] macro clock pins taken off their nets"
