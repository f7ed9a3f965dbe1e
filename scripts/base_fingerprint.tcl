# Fingerprint of a routed base: every cell's name, master, location and orientation
# The metal-only stage holds a rebuilt base to the released one with it, since a newer tool
# or another thread count could move cells while the rebuilt GDS still matches itself.
package require sha256

proc base_fingerprint {block} {
    set lines {}
    foreach inst [$block getInsts] {
        lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient]]
    }
    set digest [::sha2::sha256 -hex [join [lsort $lines] \n]]
    return "cells [llength $lines] sha256 $digest"
}

if {[info exists ::env(DB)]} {
    read_db $::env(DB)
    puts "base fingerprint: [base_fingerprint [ord::get_db_block]]"
}
