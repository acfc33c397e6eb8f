# One register clock pin moves onto a clock net that already drives eight
# pins, which the clock tree stage must refuse.
set full_net ""
set spare_pin ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 8 && $full_net eq ""} {
    set full_net $net
  } elseif {[llength $loads] >= 2 && $spare_pin eq ""} {
    set spare_pin [lindex $loads 0]
  }
}
if {$full_net eq "" || $spare_pin eq ""} {
  error "clock fanout case: no full clock net or no pin to move"
}
$spare_pin disconnect
$spare_pin connect $full_net
puts "clock fanout case: [[$spare_pin getInst] getName] moved onto [$full_net getName]"
