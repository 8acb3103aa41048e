# Violating gate pins in a report of check_antennas, as a dict from "net pin" to a list of
# {layer kind ratio required}. Any line the report format does not explain is an error.
proc antenna_violations {report} {
  if {![file readable $report]} {
    error "antenna_report.tcl: no report $report"
  }
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel

  # A Net line, a Pin line for each gate and a Layer line for each layer, then pairs of a ratio
  # and its limit, with VIOLATED on the limit the gate breaks
  set gates {}
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  foreach line $lines {
    if {[regexp {^\s*$} $line]} {
      continue
    } elseif {[regexp {^Net: (\S+)\s*$} $line -> net]} {
      set pin ""
      set layer ""
    } elseif {[regexp {^  Pin: +(\S+) \((\S+)\)\s*$} $line -> pin master]} {
      set layer ""
    } elseif {[regexp {^    Layer: (\S+)\s*$} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^      (?:Partial|Cumulative) area ratio: +([0-9.]+)\s*$} $line -> ratio]} {
    } elseif {[regexp {^      Required ratio: +([0-9.]+) \(([A-Za-z ]+)\)( \(VIOLATED\))?\s*$} $line -> required kind violated]} {
      if {$net eq "" || $pin eq "" || $layer eq "" || $ratio eq ""} {
        error "antenna_report.tcl: limit outside a net, pin, layer and ratio: $line"
      }
      if {$violated ne ""} {
        dict lappend gates "$net $pin" [list $layer $kind $ratio $required]
      }
    } else {
      error "antenna_report.tcl: unparsed report line: $line"
    }
  }
  return $gates
}
