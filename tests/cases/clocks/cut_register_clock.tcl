# Bad input for flow/clock_figures.tcl: a copy of a database with one flip-flop's clock pin cut
read_db $::env(IN_ODB)
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match sky130_fd_sc_hd__*df* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  $inst setDoNotTouch 0
  puts "cut [$inst getName]/CLK from [[$iterm getNet] getName]"
  $iterm disconnect
  break
}
write_db $::env(OUT_ODB)
