source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.25 $::env(PICTURE_PNG)
