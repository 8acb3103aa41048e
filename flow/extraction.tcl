# Extraction as sign-off reads the routed layout: the kit's calibre rules, max for the slow corner
# and min for the fast one, with the cut resistances of the kit's nominal technology LEF. The
# platform's LEF gives the cuts no resistance and its rules file is lighter than the max rules,
# which left the flow 0.18 ns more setup slack at the slow corner than sign-off found (signoff-3).
set extraction_rules(slow) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set extraction_rules(fast) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Cut resistances from the kit's nominal technology LEF
proc set_cut_resistances {} {
  set lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set tech [[ord::get_db] getTech]
  set count 0
  set layer ""
  set cut 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER (\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE CUT ;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
      set db_layer [$tech findLayer $layer]
      if {$db_layer eq "NULL"} {
        error "extraction.tcl: cut layer $layer of $lef is not in the database"
      }
      $db_layer setResistance $ohms
      puts "extraction: $layer $ohms ohm a cut"
      incr count
    }
  }
  if {$count != 5} {
    error "extraction.tcl: $count cut resistances read from $lef, expected mcon and via to via4"
  }
}

# Extract each corner with its own rules into DIR and hand both files to the timer
proc extract_corners {dir} {
  global extraction_rules
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file $extraction_rules($corner)
    write_spef $dir/$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $dir/$corner.spef
  }
}
