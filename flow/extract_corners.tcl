# Extraction at both corners
# The kit's extraction rules give nominal capacitance. Sign-off reads them 12% higher at the slow corner and
# 12% lower at the fast one, and the flow's own timing on routed wires does the same, or setup on long nets
# reads about 50 ps better here than there. Each scene of the other modes (modes.tcl) takes its corner's file,
# or it is timed without wires.
#
# The extraction runs in the open tool that sign-off runs, on a DEF of the layout, and reads the technology LEF
# afresh. The layout tool's own extraction took the database's cut resistance, which the platform's wire settings
# (setRC.tcl) had set to a tenth of the LEF's, and read 5% more capacitance than sign-off's at the median net:
# run19's worst setup path was 0.11 ns better there than in sign-off, and 0.17 ns worse with the LEF's vias
# (runs/run20_correlation.rst).
proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc extract_corners {stem {modes {}}} {
    write_def $stem.extract.def
    set log $stem.extract.log
    if {[catch { exec env EXTRACT_DEF=$stem.extract.def EXTRACT_SPEF=$stem.spef {*}$::env(EXTRACT_RUN) \
            $::env(FLOW_DIR)/extract.tcl >& $log } message] || ![string match "*extract: $stem.spef written*" [read_file $log]]} {
        error "extraction failed, see $log: $message"
    }
    file delete $stem.extract.def
    set text [read_file $stem.spef]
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
