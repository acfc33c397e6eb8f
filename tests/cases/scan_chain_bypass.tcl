# Chain 3 loses the flop ten places before scan_out[3]. The flop after it
# takes the bypassed flop's scan input, so the chain is one flop shorter than
# the stitching report says.
set net [[$block findBTerm "scan_out\[3\]"] getNet]
set flops {}
while {[llength $flops] < 11} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set inst [$driver getInst]
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
    set net [[$inst findITerm SCD] getNet]
  } elseif {[$inst findITerm D] ne "NULL"} {
    set net [[$inst findITerm D] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}

set bypassed [lindex $flops 10]
set scan_data [[lindex $flops 9] findITerm SCD]
$scan_data disconnect
$scan_data connect [[$bypassed findITerm SCD] getNet]
puts "scan chain 3: [$bypassed getName] bypassed"
