# Memory grid shared by the macro placement and the pin placement: row tops, column edges and the
# halo, in um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Top edges 0.8 um above a multiple of 6.9 um from the die origin, rows 524.4 um (76 x 6.9) apart.
# Row R1 stands on the core's south edge: its 32x512 macros start 4.1 um and its 32x256 macros
# 2.44 um above the edge, inside their halos, so no row of cells is left below them.
set wide [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set narrow [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set first_top([$wide getName]) [expr {6.9 * 64 + 0.8}]
set first_top([$narrow getName]) [expr {6.9 * 61 + 0.8}]
set row_pitch [expr {6.9 * 76}]

# Columns from the west: a 94 um strip, then 60 um between columns
set column_width(W) [expr {[$wide getWidth] / double($dbu)}]
set column_width(W2) [expr {[$narrow getWidth] / double($dbu)}]
set column_width(E2) [expr {[$narrow getWidth] / double($dbu)}]
set column_width(E) [expr {[$wide getWidth] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set column_left(W) [expr {$core_left + 94.0}]
set column_left(W2) [expr {$column_left(W) + $column_width(W) + 60.0}]
set column_left(E2) [expr {$column_left(W2) + $column_width(W2) + 60.0}]
set column_left(E) [expr {$column_left(E2) + $column_width(E2) + 60.0}]

# Halo round every macro
set halo_um 10.0
