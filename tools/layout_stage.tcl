# laypnr entry for one stage of flow/
set_thread_count $::env(THREADS)
set_effort normal
source flow/$::env(STAGE).tcl
