# Libraries at the slow and fast corners

set_thread_count $::env(FLOW_THREADS)

# Read technology, cells and macros
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
