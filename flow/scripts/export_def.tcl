# the viewer and the sign-off read layouts as DEF
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
