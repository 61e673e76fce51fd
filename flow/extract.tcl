source [file dirname [info script]]/config.tcl
set_thread_count $threads
read_db $::env(EXTRACT_DB)
source [file dirname [info script]]/timing.tcl

# Extraction drops the router's patches, so it runs in a session of its own and the routed
# database is never written from it.
write_corner_spefs $::env(EXTRACT_DIR)
