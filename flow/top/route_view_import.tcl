# The design for routing: the exported DEF on the abstract without M6 obstructions
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT)
write_db $::env(OUTPUT)
