# The routed database that the late-change top starts from, as DEF for sign-off's frozen check.
read_db $::env(FLOW_EXPORT_ODB)
write_def $::env(FLOW_EXPORT_DEF)
