# laypnr entry for a script of eco/
set_thread_count $::env(THREADS)
set_effort normal
source $::env(ECO_SCRIPT)
