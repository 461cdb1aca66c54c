# Timing views

set_thread_count $::env(THREADS)

# Read the slow and the fast corner
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(EXTRA_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(EXTRA_FAST_LIBS) {
  read_liberty -corner fast $lib
}
