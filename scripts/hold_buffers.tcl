# Hold buffer count

# Count the flow's hold buffers, and those that lead into SRAM input pins
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Match the last name component, since repair puts a buffer inside the module of the pin that it drives
set total [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {(^|/)hold[0-9]+$}]]
if { $total == 0 } {
  utl::error FLW 970 "hold_buffers: no hold buffer in $::env(CHECK_DB); a repaired database of this block has thousands"
}

# Walk back from each SRAM input pin through hold buffers
set at_srams [dict create]
set pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    incr pins
    set net [$iterm getNet]
    while { [$net getFirstOutput] ne "NULL" } {
      set driver [[$net getFirstOutput] getInst]
      if { ![regexp {(^|/)hold[0-9]+$} [$driver getName]] } {
        break
      }
      dict set at_srams [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "hold_buffers: $total hold buffers in $::env(CHECK_DB), [dict size $at_srams] of them ahead of the $pins SRAM input pins"
