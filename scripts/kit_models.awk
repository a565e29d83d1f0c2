/^module ICG/ {
    skip = 1
}

/^module / {
    stateful = 0
}

/altos_(dff|latch)[ \t]*\(/ {
    stateful = 1
}

# OUTPUT DELAY
# Flops and latches get a small clock-to-output delay, so that a flop behind a deeper branch of the clock tree
# still takes the old value of its neighbour in a simulation without timing.
!skip && stateful && /^[ \t]*buf[ \t]*\([ \t]*QN?[ \t]*,/ {
    line = $0
    sub(/^[ \t]*buf[ \t]*\([ \t]*/, "", line)
    sub(/[ \t]*\);.*/, "", line)
    split(line, pins, /[ \t]*,[ \t]*/)
    printf "\tassign #1 %s = %s;\n", pins[1], pins[2]
    next
}

!skip {
    print
}

# DELAYED PINS
!skip && /^[ \t]*wire[ \t]+delayed_/ {
    line = $0
    sub(/^[ \t]*wire[ \t]+/, "", line)
    sub(/;.*/, "", line)
    count = split(line, names, /[ \t]*,[ \t]*/)
    for (i = 1; i <= count; i++) {
        pin = names[i]
        sub(/^delayed_/, "", pin)
        printf "\tassign %s = %s;\n", names[i], pin
    }
}

/^endmodule/ {
    skip = 0
}
