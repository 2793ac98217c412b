foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(MODEL_NAME) -cell_name vpe $::env(MODEL_LIB)
