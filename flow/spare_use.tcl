# A spare is in use once an input leaves its group's ties or an output
# drives a net.
proc in_use {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![string match *tie* [$inst getName]] && [llength [$net getITerms]] > 1} { return 1 }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![string match spare_${group}_* [$net getName]]} { return 1 }
    }
  }
  return 0
}
