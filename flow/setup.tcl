source $::env(TJB_VARS)
set build $::env(TJB_BUILD)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $file
}

# DATABASE
# Scan flops may be resized from here on, so SDF* is not barred as it is in synthesis.
# ICG* stays barred, so the instantiated clock gates keep their cell. They are not
# marked dont_touch, which would stop scan_en and the enables from being buffered.
proc open_database {file} {
    read_db $file
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
}

source [file join [file dirname [info script]] checks.tcl]
