set_thread_count $::env(SVU_ROUTE_THREADS)
puts "route: detailed route on [thread_count] threads"
