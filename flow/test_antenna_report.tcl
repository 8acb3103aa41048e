# Report reader of the antenna stage on the cases in tests/cases/antenna_report, in plain tclsh
source [file join [file dirname [info script]] antenna_report.tcl]
set cases [file join [file dirname [info script]] .. tests cases antenna_report]
set failures 0

proc expect {name script expected} {
  if {[catch {uplevel 1 $script} result]} {
    set result "error: $result"
  }
  # An expected error is matched by its start, a result in full
  if {[string match "error: *" $expected]} {
    set match [string equal -length [string length $expected] $expected $result]
  } else {
    set match [string equal $expected $result]
  }
  if {$match} {
    puts "pass  $name"
  } else {
    puts "FAIL  $name: got {$result}, expected {$expected}"
    incr ::failures
  }
}

expect "clean report" { antenna_violations $cases/clean.rpt } {}
expect "violations" { antenna_violations $cases/violation.rpt } \
  {{net_a u_store.u_macro/din0[3]} {{met4 {Side area} 1890.80 400.00}} {net_b buffer_b/A} {{met3 {Side area} 450.00 400.00} {met3 {Cumulative side area} 520.00 500.00}}}
expect "damaged line" { antenna_violations $cases/damaged.rpt } {error: antenna_report.tcl: unparsed report line:}
expect "missing report" { antenna_violations $cases/missing.rpt } {error: antenna_report.tcl: no report}
exit [expr {$failures > 0}]
