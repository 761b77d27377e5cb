# =============================================================================
# replace_pin.awk  Puts one Liberty pin's arcs under another pin's name
# =============================================================================
# awk -v pin=NAME -v from=NAME -f replace_pin.awk MODEL
#
# The group of pin is dropped and the group of from renamed to pin, so pin
# carries the arcs of from. Pin groups open and close at the writer's
# indentation of four spaces.

$0 == "    pin(\"" pin "\") {" {
    dropping = 1
    dropped++
    next
}

dropping {
    if ($0 == "    }") {
        dropping = 0
    }
    next
}

$0 == "    pin(\"" from "\") {" {
    print "    pin(\"" pin "\") {"
    renamed++
    next
}

{
    print
}

END {
    if (dropped != 1 || renamed != 1 || dropping) {
        print "replace_pin.awk: " (dropped + 0) " groups of " pin " dropped, " (renamed + 0) " of " from " renamed, one each expected" > "/dev/stderr"
        exit 1
    }
}
