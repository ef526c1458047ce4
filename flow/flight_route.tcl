read_db $::env(FLIGHT_ROUTED)
set_thread_count $::env(FLIGHT_THREADS)

set die [[ord::get_db_block] getDieArea]
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $::env(FLIGHT_DRC)
