# Timing on OpenRCX parasitics

# The router's own extraction and OpenRCX with the platform's via resistances differ net by net, and
# sign-off's figures follow OpenRCX. On the base of release 1.2 OpenRCX read the SRAM's clock branch
# heavier, and hold into its write data at FF came out 4.7 ps under the router's figure (runs 015 to
# 017). The layout goes to DEF, OpenROAD extracts it (flow/rcx_extract.tcl), and every corner reads
# the one file, since the rules hold a single model.
proc read_rcx_parasitics {def spef log} {
    file delete $spef
    set ::env(RCX_DEF) $def
    set ::env(RCX_SPEF) $spef
    if {[catch {exec {*}$::env(EXTRACTION_COMMAND) $::env(PROJECT_DIR)/flow/rcx_extract.tcl > $log 2>@1}] \
            || ![file exists $spef]} {
        error "read_rcx_parasitics: no parasitics of $def from OpenRCX; see $log"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
