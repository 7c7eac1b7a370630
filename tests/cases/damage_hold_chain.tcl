# Damaged hold chain for the class count

# Cut the scan input that one hold buffer chain ends on, so that the chain serves no path
read_db $::env(DAMAGE_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![string match hold* [$inst getName]] } {
    continue
  }
  set loads [[$inst findITerm Y] getNet]
  set cut {}
  foreach iterm [$loads getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] ne "SI" } {
      set cut {}
      break
    }
    lappend cut $iterm
  }
  if { [llength $cut] > 0 } {
    foreach iterm $cut {
      puts "damage: [[$iterm getInst] getName]/SI cut from [$inst getName]"
      $iterm disconnect
    }
    break
  }
}
write_db $::env(DAMAGE_OUTPUT)
