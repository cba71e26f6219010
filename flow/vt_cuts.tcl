# each cut layer's resistance from the platform's rc settings, which the technology lef leaves out

set fh [open $platform/setRC.tcl]
set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} [read $fh]]
close $fh
if {[llength $cuts] < 3 * 8} {
  error "vt cuts: [expr {[llength $cuts] / 3}] cut resistances in the platform's rc settings"
}
foreach {line layer kilohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}
