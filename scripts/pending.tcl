# Misses of the project's own checks listed in signoff/pending
# A row whose key is a check's name and whose reason starts with one of that
# check's item names lists that item's miss. The check still measures and
# prints the item, does not fail on it, and fails when a listed item holds.

proc pending_items {check} {
    set path signoff/pending
    if {![file readable $path]} {
        error "$path cannot be read"
    }
    set items [dict create]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)\s+(\S+)\s*(.*)$} $line -> key item reason] && $key eq $check} {
            dict set items $item $reason
        }
    }
    close $file
    return $items
}
