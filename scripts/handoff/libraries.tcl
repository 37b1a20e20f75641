# Steatite-LL hand-off: Liberty of one corner, with the ICG copies from the work folder

# The sequential files come from the hand-off work folder, where the ICG clock
# arc is made unconditional (scripts/handoff/icg_liberty.py). With the kit's
# own files, an ICG whose enable or test_mode is held at 1 passes no clock.
# The macros have only a typical view, so it stands in every corner.
set corner $::env(HANDOFF_CORNER)
set corner_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($corner_libs) $::env(ADDITIONAL_LIBS)] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib $::env(HANDOFF_LIBERTY)/[file tail $lib]
        if {![file exists $lib]} {
            error "no ICG copy of [file tail $lib] in $::env(HANDOFF_LIBERTY)"
        }
    }
    read_liberty $lib
}
