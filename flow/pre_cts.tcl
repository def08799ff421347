source $::env(MPCP_ROOT)/flow/padding.tcl

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked ahead
# of the registers that write and read them. Their clock pins leave the clock
# nets here and join the register tree after it is built (flow/post_cts.tcl),
# each on the leaf net of the nearest register that shared its clock net.
set ::mpcp_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set registers {}
    foreach term [[$iterm getNet] getITerms] {
      set master [[$term getInst] getMaster]
      if {[$master isSequential] && [[$term getMTerm] getName] eq "CLK"
          && ![string match *dlclkp* [$master getName]]} {
        lappend registers [[$term getInst] getName]
      }
    }
    if {[llength $registers] == 0} {
      utl::error FLW 921 "[$inst getName]/$pin shares its clock net with no register"
    }
    lappend ::mpcp_sram_clocks [list [$inst getName] $pin $registers]
    $iterm disconnect
  }
}
puts "mpcp: [llength $::mpcp_sram_clocks] SRAM clock pins held off the tree"
