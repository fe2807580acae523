# Placed DEF for the layout picture

read_db $::env(PFE_PLACED)
write_def $::env(PFE_DEF)
