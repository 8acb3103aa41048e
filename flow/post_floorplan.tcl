# The respin's registers are released again, since the clock tree builder stops at a dont_touch
# register, and then every flop becomes a scan flop
foreach inst [[ord::get_db_block] getInsts] {
  foreach pattern $::env(RESPIN_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
}
source $::env(FLOW_DIR)/scan_replace.tcl
