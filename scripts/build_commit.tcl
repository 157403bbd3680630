# Commit of the sources that a build's final databases came from
#
# Each flow stage writes the commit into its level's folder as it runs
# (source_commit), so a report names what the databases were built from,
# not the state of the checkout when the report is written.
proc build_commit {build} {
    set commits {}
    foreach level {client_pair galium_gmp} {
        set file [file join $build $level source_commit]
        if {![file exists $file]} {
            error "no $file: the build folder does not record its sources"
        }
        set handle [open $file]
        dict set commits $level [string trim [read $handle]]
        close $handle
    }
    if {[dict get $commits client_pair] eq [dict get $commits galium_gmp]} {
        return "commit [dict get $commits client_pair]"
    }
    return "commits [dict get $commits client_pair] (partition) and [dict get $commits galium_gmp] (top)"
}
