# ==========================================================================
# threads.tcl  Router thread count taken from the make call
# ==========================================================================

# Revision A's routing stages pin the router to 8 threads for repeatable
# results. Revision B's runs share the machine, so the count of the make
# call holds instead, and runs stay repeatable at that count.
if {[info commands set_thread_count_any] eq ""} {
  rename set_thread_count set_thread_count_any
  proc set_thread_count {count} {
    set_thread_count_any $::env(NUM_THREADS)
  }
}
