# Synchronizer stages, found from the wrapper instances that synthesis lists

# Each synchronizer as {instance wrapper chains}. A chain holds the stage
# flops of one bit, first stage first, and each stage's D comes from the
# Q of the stage before.
proc synchronizer_chains {block list_file} {
  set file [open $list_file]
  set lines [split [read $file] \n]
  close $file
  set wanted {}
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 2} { error "$list_file: cannot read the line: $line" }
    dict set wanted [lindex $line 0] [lindex $line 1]
  }
  if {[dict size $wanted] == 0} { error "$list_file lists no synchronizer" }

  # stage flops by instance name prefix
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    set name [$inst getName]
    set prefix [string range $name 0 [expr {[string last . $name] - 1}]]
    if {[dict exists $wanted $prefix]} { dict lappend flops $prefix $inst }
  }

  set result {}
  dict for {instance wrapper} $wanted {
    if {![dict exists $flops $instance]} { error "no stage flop of synchronizer $instance in the design" }
    set members [dict get $flops $instance]
    set next {}
    set firsts {}
    foreach flop $members {
      lassign [stage_source $flop] source between
      if {$source ne "" && $source in $members} {
        dict set next [$source getName] $flop
      } else {
        lappend firsts $flop
      }
    }
    set chains {}
    foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $firsts] {
      set chain [list $flop]
      while {[dict exists $next [[lindex $chain end] getName]]} {
        lappend chain [dict get $next [[lindex $chain end] getName]]
      }
      if {[llength $chain] < 2} { error "synchronizer $instance: [$flop getName] starts no chain of stages" }
      lappend chains $chain
    }
    set staged [llength [concat {*}$chains]]
    if {$staged != [llength $members]} {
      error "synchronizer $instance: $staged of [llength $members] flops are stages of a chain"
    }
    lappend result [list $instance $wrapper $chains]
  }
  return $result
}

# The flop whose Q reaches this flop's D, through buffers and inverters,
# as {flop cells_between}, or an empty flop if a gate or a port drives it.
proc stage_source {flop} {
  set between {}
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      if {[[$driver getMTerm] getName] eq "Q"} { return [list $inst $between] }
      break
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
    if {[llength $inputs] != 1 || [llength $between] > 20} break
    lappend between $inst
    set net [lindex $inputs 0]
  }
  list "" $between
}

# The cells that take the last stage's output, and for a gate among them
# the cells that the gate drives, since a reset synchronizer's output
# passes its test-mode multiplexer first. Scan inputs do not count.
proc synchronizer_receivers {flop exclude} {
  set receivers {}
  set net [[$flop findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set inst [$iterm getInst]
    if {$inst in $exclude} continue
    set output ""
    if {[$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { set output [$pin getNet] }
      }
    }
    if {$output eq ""} {
      lappend receivers $inst
      continue
    }
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} { lappend receivers [$load getInst] }
    }
  }
  lsort -unique $receivers
}

# The gates that the last stage drives, such as a reset synchronizer's
# test-mode multiplexer
proc synchronizer_gates {flop} {
  set gates {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lappend gates $inst
  }
  lsort -unique $gates
}
