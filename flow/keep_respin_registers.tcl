# Registers that only the respin reads, kept through the floorplan's removal of unloaded logic
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $::env(RESPIN_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
if {$kept == 0} {
  error "keep_respin_registers.tcl: no register matches $::env(RESPIN_REGISTERS)"
}
puts "keep_respin_registers: $kept registers kept for the respin"
