# usage: awk -v offset=PS -v ports=REGEXP -f scripts/offset_model.awk MODEL.lib > COPY.lib
# Every setup and hold table of the matching pins is raised by offset, and
# the number of tables changed goes to standard error.

$1 ~ /^pin\(/ {
    pin = $1
    sub(/^pin\("?/, "", pin)
    sub(/"?\).*$/, "", pin)
    check = ""
}

$1 == "timing()" {
    check = ""
}

$1 == "timing_type" {
    check = $3
    sub(/;$/, "", check)
}

/^ *(rise|fall)_constraint\(/ {
    inside = (pin ~ ports && (check == "setup_rising" || check == "hold_rising"))
    if (inside) {
        tables++
    }
}

inside && /^ *(values\()?"/ {
    line = $0
    text = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?(e[-+]?[0-9]+)?/)) {
        text = text substr(line, 1, RSTART - 1) sprintf("%.4f", substr(line, RSTART, RLENGTH) + offset)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = text line
}

inside && /\);/ {
    inside = 0
}

{
    print
}

END {
    printf "offset model: %d tables of pins matching %s raised by %s ps\n", tables, ports, offset > "/dev/stderr"
}
