# =============================================================================
# drop_group.awk  Removes one arc or one table of a Liberty pin
# =============================================================================
# awk -v port=NAME -v type=TIMING_TYPE [-v table=TABLE] -f drop_group.awk MODEL
#
# Every timing group of the type goes, early and late, or with table only
# that table of each. Each group of the model opens
# at the end of a line and closes on a line of its own, as the writer puts
# them, so depth is counted by braces.

function braces(line,    opened, closed) {
    opened = gsub(/{/, "{", line)
    closed = gsub(/}/, "}", line)
    return opened - closed
}

function flush(    i) {
    for (i = 1; i <= held; i++) {
        print buffer[i]
    }
    held = 0
}

/^ *(pin|bus)\(/ && !in_timing {
    in_pin = index($0, "pin(\"" port "\")") > 0
}

in_pin && !in_timing && /^ *timing\(\) *{/ {
    in_timing = 1
    depth = braces($0)
    matched = 0
    dropping_table = 0
    held = 0
    buffer[++held] = $0
    next
}

in_timing {
    if ($0 ~ "timing_type : " type ";") {
        matched = 1
    }
    if (matched && table != "" && !dropping_table && $0 ~ "^ *" table "\\(") {
        dropping_table = 1
        table_depth = depth
        removed++
    }
    depth += braces($0)
    if (dropping_table) {
        if (depth <= table_depth) {
            dropping_table = 0
        }
    } else {
        buffer[++held] = $0
    }
    if (depth == 0) {
        in_timing = 0
        if (matched && table == "") {
            held = 0
            removed++
        } else {
            flush()
        }
    }
    next
}

{
    print
}

END {
    if (in_timing) {
        print "drop_group.awk: the model ends inside a timing group" > "/dev/stderr"
        exit 1
    }
    if (removed == 0) {
        print "drop_group.awk: no " (table == "" ? "timing group" : table) " of " type " on pin " port > "/dev/stderr"
        exit 1
    }
}
