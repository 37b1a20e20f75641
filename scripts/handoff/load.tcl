# Steatite-LL hand-off: one timing corner of the sign-off database with its parasitics

source [file dirname [info script]]/libraries.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
