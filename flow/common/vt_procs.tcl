# Procedures of the threshold-voltage swap

# The twin of a master at another threshold voltage: its name with from_suffix replaced by
# to_suffix, or "" where the name does not end in from_suffix, the twin is not in the database's
# libraries or the twin matches one of the dont_use patterns. A twin with another size or other
# pins is an error, since the swap must not move a cell or a wire.
proc korora_vt_target {master_name from_suffix to_suffix dont_use} {
    if {![string match *$from_suffix $master_name]} {
        return ""
    }
    set name [string range $master_name 0 end-[string length $from_suffix]]$to_suffix
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            return ""
        }
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        return ""
    }
    set old [[ord::get_db] findMaster $master_name]
    if {[$master getWidth] != [$old getWidth] || [$master getHeight] != [$old getHeight]
        || [lsort [lmap m [$master getMTerms] {$m getName}]] ne [lsort [lmap m [$old getMTerms] {$m getName}]]} {
        error "$name does not have the size and pins of $master_name"
    }
    return $name
}
