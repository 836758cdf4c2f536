read_db $::env(RESULTS_DIR)/$::env(PICTURE_DB)
file mkdir [file dirname $::env(PICTURE_DEF)]
write_def $::env(PICTURE_DEF)
