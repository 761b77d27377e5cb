# =============================================================================
# shift_arc.awk  Moves one table of one Liberty arc by a delta
# =============================================================================
# awk -v port=NAME -v type=TIMING_TYPE -v table=TABLE -v delta=PS -f shift_arc.awk MODEL

function shift(line,    head, body, tail, count, values, i, out) {
    head = substr(line, 1, index(line, "\""))
    body = substr(line, length(head) + 1)
    tail = substr(body, index(body, "\""))
    body = substr(body, 1, index(body, "\"") - 1)
    count = split(body, values, ",")
    out = ""
    for (i = 1; i <= count; i++) {
        out = out (i > 1 ? "," : "") sprintf("%.2f", values[i] + delta)
    }
    changed++
    return head out tail
}

/^ *(pin|bus)\(/ {
    in_pin = index($0, "pin(\"" port "\")") > 0
    in_type = 0
    in_table = 0
}

in_pin && /timing\(\)/ {
    in_type = 0
}

in_pin && $0 ~ "timing_type : " type ";" {
    in_type = 1
}

in_type && $0 ~ "^ *" table "\\(" {
    in_table = 1
}

in_table && /"/ {
    $0 = shift($0)
}

in_table && /}/ {
    in_table = 0
}

{
    print
}

END {
    if (changed == 0) {
        print "shift_arc.awk: no " table " of " type " on pin " port > "/dev/stderr"
        exit 1
    }
}
