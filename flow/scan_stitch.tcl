# stitch the scan chains by location: fifteen on clk of equal length, one on pclk

source $::env(FLOW_DIR)/scan_lib.tcl

set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set root [clock_root $inst]
  switch $root {
    clk  { lappend clk_flops [list $x $y $inst] }
    pclk { lappend pclk_flops [list $x $y $inst] }
    default { error "scan: [$inst getName] has no clock port behind it" }
  }
}

# vertical strips of equal count, each walked up and down in turn
set chains {}
set sorted [lsort -integer -index 0 $clk_flops]
set total [llength $sorted]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  set first [expr {$chain * $total / $scan_chains_clk}]
  set last [expr {($chain + 1) * $total / $scan_chains_clk - 1}]
  set strip [lsort -integer -index 1 [lrange $sorted $first $last]]
  if {$chain % 2} {
    set strip [lreverse $strip]
  }
  lappend chains [lmap entry $strip {lindex $entry 2}]
}
lappend chains [lmap entry [lsort -integer -index 1 $pclk_flops] {lindex $entry 2}]

set fh [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
  if {[first_stage [lindex $chain end]]} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop]
    puts $fh "$index [$flop getName]"
  }

  # the scan output leaves its tie and takes the chain's last stage
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    if {[llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous
  puts "scan: chain $index has [llength $chain] flops"
  incr index
}
close $fh
