# Usage: openroad -exit scripts/layout_picture.tcl with DEF, LEFS and PNG in the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -resolution 0.25 $::env(PNG)
