# Antenna diodes, or buffers at macro pins, at the gates that flow/antenna_check.tcl listed, on the
# database after the ECO round
set channel [open $::env(ANTENNA_GATES)]
set gates {}
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] != 6} {
    error "antenna_diodes.tcl: unparsed gate line: $line"
  }
  dict set gates [lrange $line 0 1] 1
}
close $channel

if {![dict size $gates]} {
  puts "antenna: no violating gates, database passed on unchanged"
  file copy -force $::env(ANTENNA_IN) $::env(ANTENNA_OUT)
  exit
}

# Libraries for the buffers at macro pins
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(PROJECT_ROOT)/build/lib/sky130_sram_*.lib] {
  read_liberty $lib
}
read_db $::env(ANTENNA_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diode_width [$diode_master getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set_routing_layers -signal met1-met4 -clock met3-met4
set drc_report $::env(ANTENNA_DIR)/antenna_drc.rpt

remove_fillers
global_route -start_incremental

# One diode a gate. A macro pin gets it in the first row outside the macro's halo, on the side
# the pin faces, and a cell's pin beside the cell; the legalizer then finds the free site nearest
# to that point.
set index 0
set nets {}
set diodes {}
foreach key [dict keys $gates] {
  lassign $key net_name pin_path
  set split [string last / $pin_path]
  set inst [$block findInst [string range $pin_path 0 [expr {$split - 1}]]]
  set pin_name [string range $pin_path [expr {$split + 1}] end]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
    error "antenna_diodes.tcl: no pin $pin_path in the database"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    error "antenna_diodes.tcl: $pin_path is not on $net_name"
  }

  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set sides [dict create \
      south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}] \
      west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
    switch $side {
      south { set x [expr {$pin_x - $diode_width / 2}]; set y [expr {[$box yMin] - [$halo yMin] - $row_height}] }
      north { set x [expr {$pin_x - $diode_width / 2}]; set y [expr {[$box yMax] + [$halo yMax]}] }
      west { set x [expr {[$box xMin] - [$halo xMin] - $diode_width}]; set y [expr {$pin_y - $row_height / 2}] }
      east { set x [expr {[$box xMax] + [$halo xMax]}]; set y [expr {$pin_y - $row_height / 2}] }
    }
  } else {
    lassign [$inst getLocation] x y
  }

  # A macro pin gets a buffer in place of a diode. The check credits no diffusion on the pin's
  # layer where the wire leaves the pin through a via inside the pin, so a diode there does not
  # lift the limit, while a buffer leaves the pin a short net and puts the long wire on a cell's
  # gate, which is credited as usual.
  if {[[$inst getMaster] isBlock]} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list $pin_path] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name antenna_buffer -net_name antenna_net
    set pin_net [$iterm getNet]
    set buffer ""
    foreach driver [$pin_net getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [$driver getInst]
      }
    }
    if {$buffer eq "" || $pin_net eq $net} {
      error "antenna_diodes.tcl: no buffer was put before $pin_path"
    }
    incr index
    dict set diodes $buffer [list $x $y $pin_path $net_name]
    lappend nets $net $pin_net
    continue
  }

  set diode [odb::dbInst_create $block $diode_master signoff_antenna_[incr index]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
  dict set diodes $diode [list $x $y $pin_path $net_name]
  lappend nets $net
}
global_connect

# Only the new diodes move: every other cell is locked while the legalizer runs
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $diodes $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {diode placement} $diodes {
  lassign $placement x y pin_path net_name
  lassign [$diode getLocation] placed_x placed_y
  puts [format "antenna: %s on %s at (%.2f, %.2f) um for %s, %.2f um from the aimed point" \
    [$diode getName] $net_name [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] $pin_path \
    [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]]
}

# The touched nets lose their wires and are routed again
foreach net [lsort -unique $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

set channel [open $drc_report]
set violations [regexp -all -line -nocase {^\s*violation type} [read $channel]]
close $channel
if {$violations > 0} {
  error "antenna_diodes.tcl: $violations router violations after the diodes"
}

filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(ANTENNA_OUT)
puts "antenna: [dict size $diodes] diodes and buffers placed and routed"
