# Extraction at both corners
# The kit's extraction rules give nominal capacitance. Sign-off reads them 12% higher at the slow corner and
# 12% lower at the fast one, and the flow's own timing on routed wires does the same, or setup on long nets
# reads about 50 ps better here than there. Each scene of the other modes (modes.tcl) takes its corner's file,
# or it is timed without wires.
proc extract_corners {stem {modes {}}} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
    write_spef $stem.spef
    set file [open $stem.spef]
    set text [read $file]
    close $file
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} { error "no C_UNIT line in $stem.spef" }
        set file [open $stem.$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $stem.$corner.spef
        foreach mode $modes {
            read_spef -corner ${mode}_$corner $stem.$corner.spef
        }
    }
}
