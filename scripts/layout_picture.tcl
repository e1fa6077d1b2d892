# Usage: openroad -exit scripts/layout_picture.tcl with DEF, LEFS and PNG in the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The picture covers the die exactly, at 4 pixels a micron, so that marks
# can be drawn on it from DEF coordinates.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.25 -area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]] $::env(PNG)
