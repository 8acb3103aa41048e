# Macro grid of the locked outline, shared by the macro placement and the pins

# Columns from the west: the west strip, then a gap between columns
set grid_west_strip 92.0
set grid_column_gap 60.0

# Top edges 0.8 um above a multiple of 6.9 um from the die origin. Rows 503.7 um (73 x 6.9) apart
# leave 87.16 um between a 32x512 macro and the row above.
set grid_row_pitch [expr {6.9 * 73}]
set grid_first_top [expr {6.9 * 67 + 0.8}]
set grid_macro_height 416.54
