read_db $::env(GUIDES_ODB)
write_guides $::env(GUIDES_OUT)
