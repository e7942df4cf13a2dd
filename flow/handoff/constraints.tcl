# Both corners are loaded, as in the layout stages, so that the reference pin of each port
# budget is the register nearest the mean clock arrival at either corner.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DESIGN)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUTPUT)
