# Sizes the drivers of the given nets up within their own family, one size at a time, until each
# driver's output slew at the slow corner is at most target (ns) or no larger size is left. A cell
# that a pattern of dont_use names is not chosen, unless the pattern names the starting cell too.
# The caller sets the parasitics that the slews are read on. Shared by the repair stage on the
# routed database (flow/eco.tcl) and the ECO layout (eco/size.tcl). Returns the resized instances.
proc size_net_drivers {block nets target dont_use} {
  set database [$block getDataBase]
  set drivers {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE"} {
          lappend drivers [list $inst [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  set resized {}
  foreach entry [lsort -unique $drivers] {
    lassign $entry inst pin_name
    set name [string map {\\ {}} [$inst getName]]
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/$pin_name"]
    if {[llength $pin] == 0} {
      error "size: no timing pin for $name/$pin_name"
    }
    set start [[$inst getMaster] getName]
    while {[get_property $pin slew_max] > $target} {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
        break
      }
      set larger ""
      foreach candidate {1 2 3 4 6 8 12 16} {
        set cell ${family}_$candidate
        if {$candidate <= $size || [$database findMaster $cell] eq "NULL"} {
          continue
        }
        # A pattern that takes in the starting cell as well bars a whole family from synthesis and
        # repair (the scan flops, which scan replacement puts in), not one size of it from sizing.
        set barred 0
        foreach pattern $dont_use {
          if {[string match $pattern $cell] && ![string match $pattern $start]} {
            set barred 1
          }
        }
        if {!$barred} {
          set larger $cell
          break
        }
      }
      if {$larger eq ""} {
        break
      }
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $larger
    }
    if {[[$inst getMaster] getName] ne $start} {
      lappend resized $inst
      puts "size: $name from $start to [[$inst getMaster] getName],\
        [format %.3f [get_property $pin slew_max]] ns of slew at ss"
    }
  }
  return $resized
}
