# Unedited rerun: read a database and write it again
read_db $::env(REWRITE_IN)
write_db $::env(REWRITE_OUT)
