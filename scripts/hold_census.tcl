# hold cells of a layout by the end they serve: one line a cell with its sink, source, unit and class
# HOLD_DB is the database, HOLD_CENSUS the tab-separated output; hold cells are the instances that
# hold repair names hold<N>

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# inverters and buffers pass for wire, since the scan flops give QN alone
proc is_wire_like {inst} {
  return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the first cell or port before the chain of hold cells, inverters and buffers
proc source_of {inst} {
  while {1} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return "-"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "-"
    }
    set inst [$driver getInst]
    if {![is_hold $inst] && ![is_wire_like $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName] [[$inst getMaster] getName]"
    }
  }
}

# the cells or ports after the chain of hold cells, inverters and buffers
proc sinks_of {inst} {
  set found {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set todo [lassign $todo inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend found "port:[$bterm getName]"
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[is_hold $next] || [is_wire_like $next]} {
          lappend todo $next
        } else {
          lappend found "[$next getName]/[[$load getMTerm] getName] [[$next getMaster] getName]"
        }
      }
    }
  }
  return $found
}

set out [open $::env(HOLD_CENSUS) w]
puts $out "cell\tmaster\tsource\tsinks"
set count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[source_of $inst]\t[join [sinks_of $inst] ,]"
  incr count
}
close $out
if {$count == 0} {
  error "hold census: no hold cells in $::env(HOLD_DB)"
}
puts "hold census: $count hold cells"
