# Before the clock tree
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M5 and above (19 ohm/um), so the builder would add levels it doesn't need.
set_wire_rc -clock -layer M5

# SRAM clock pins
# Left on the tree, the SRAMs get a macro tree of their own, clocked well
# ahead of the registers that talk to them. We take their clock pins off
# here and note the registers of each clock net, so that each SRAM can be
# clocked beside the nearest leaf of its register tree once that is built.
set ::sram_clock_pins {}
set ::sram_clock_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(SRAM_MACROS)} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {![get_property [lindex [get_lib_pins */$master/$name] 0] is_clock]} continue
    lappend ::sram_clock_pins [list [$inst getName] $name [$net getName]]
    if {![dict exists $::sram_clock_sinks [$net getName]]} {
      set sinks {}
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && [[$sink getInst] isCore]} {
          lappend sinks [[$sink getInst] getName] [[$sink getMTerm] getName]
        }
      }
      dict set ::sram_clock_sinks [$net getName] $sinks
    }
    $iterm disconnect
  }
}
utl::info FLW 40 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
