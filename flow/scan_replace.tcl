# Scan flops in place of plain flops
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$scan_master eq "NULL"} {
    set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_1]
  }
  if {$scan_master eq "NULL"} {
    error "scan_replace.tcl: no scan flop for [$master getName] ([$inst getName])"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }

  # Until the chains are stitched after global placement, each flop shifts its own output
  set output [$scan findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_q]
  }
  [$scan findITerm SCD] connect [$output getNet]
  [$scan findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan_replace: $replaced flops replaced by scan flops"
