# a picture of a routed level: openroad reads the final DEF, since its
# database is the router's own
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

save_image -width $::env(WIDTH) $::env(IMAGE)
