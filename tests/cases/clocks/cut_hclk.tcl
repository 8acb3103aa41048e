# Bad input for flow/check_clocks.tcl: a copy of a database with the hclk pin cut from its entry cell
read_db $::env(IN_ODB)
set net [[[ord::get_db_block] findBTerm hclk] getNet]
foreach iterm [$net getITerms] {
  [$iterm getInst] setDoNotTouch 0
  puts "cut [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  $iterm disconnect
}
write_db $::env(OUT_ODB)
