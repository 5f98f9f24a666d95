# One mode's constraints as the timer reads them on the final layout, written out flat

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(OUTPUT)
