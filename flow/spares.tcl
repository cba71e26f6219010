# spare clusters on a grid over the core, after the macros, taps and power grid
#
# Each cluster stands at the legal place nearest its grid point, clear of every fixed cell and of the macro
# halos. Spares are fixed, their inputs tied to the cluster's own ties and their outputs open. Gates, ties
# and tie nets are dont-touch; the flops are left free, since the tree builder must clock them.

source $::env(FLOW_DIR)/spare_lib.tcl

set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $micron)}]
set core [$block getCoreArea]
set clock_net [[$block findBTerm clk] getNet]
spare_rows $block [expr {round($macro_halo * $micron)}]

# masters and widths of the cluster's two rows
set widths {}
foreach cluster_row $spare_cluster {
  set width 0
  foreach entry $cluster_row {
    set master [$db findMaster [lindex $entry 1]_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
      error "spares: no master [lindex $entry 1]_ASAP7_75t_$spare_vt"
    }
    incr width [$master getWidth]
  }
  lappend widths $width
}

set pitch_x [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($spare_rows)}]
set clusters 0
set cells 0
set skipped {}
for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set gx [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set gy [expr {round([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]

    # a grid point on a macro or its halo has no standard cell around it
    if {[spare_on_macro $gx $gy] || "$column,$grid_row" in $spare_skip} {
      lappend skipped "$column,$grid_row"
      continue
    }
    set place [spare_nearest $gx $gy $widths $site [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
    if {$place eq ""} {
      error "spares: no room for the cluster of grid point $column,$grid_row"
    }
    lassign $place index x

    set prefix spare_${column}_$grid_row
    set tie_nets {}
    set members {}
    set line 0
    foreach cluster_row $spare_cluster {
      set cursor $x
      foreach entry $cluster_row {
        lassign $entry name cell tie
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
        set inst [spare_cell $block $master ${prefix}_$name [expr {$index + $line}] $cursor]
        incr cursor [$master getWidth]
        incr cells
        if {[string match TIE* $cell] && [lsearch -index 2 [concat {*}$spare_cluster] $name] >= 0} {
          set net [odb::dbNet_create $block ${prefix}_${name}_net]
          [spare_output $inst] connect $net
          dict set tie_nets $name $net
        }
        lappend members [list $inst $cell $tie]
      }
      incr line
    }

    # inputs on the ties, flop clocks on clk
    foreach member $members {
      lassign $member inst cell tie
      if {$tie ne ""} {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
          if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect [dict get $tie_nets $tie]
          }
        }
      }
      if {![string match SDFH* $cell]} {
        $inst setDoNotTouch 1
      }
    }
    dict for {name net} $tie_nets {
      $net setDoNotTouch 1
    }
    incr clusters
  }
}
global_connect
puts "spares: $clusters clusters, $cells cells; grid points on macros: [join $skipped { }]"
