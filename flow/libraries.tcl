# Libraries and threads

set_thread_count $::env(FLOW_THREADS)

# Read technology, cells and macros
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
