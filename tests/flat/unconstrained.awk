# Unconstrained endpoints of a session on the partitions' timing views

# In shift and capture the reset stages pass rst_n straight to the clear pins, and the tester changes it with the
# clocks stopped, so the SDC bounds it from the port by its maximum delay alone. The partition's timing view models
# rst_n as a setup check to clk, which check_setup counts as unconstrained without a clocked start. The flat
# session times the clear pins behind it.
/^Warning: There (is|are) [0-9]+ unconstrained endpoint/ {
    next
}

/^  / {
    if ((mode == "shift" || mode == "capture") && $1 ~ /^u_quad[0-3]\/rst_n$/)
        allowed++
    else {
        print "abstract: FAIL " session ": unconstrained endpoint " $1
        failed++
    }
    next
}

END {
    if (failed)
        exit 1
    if (allowed)
        print "abstract: " session ": " allowed " partition rst_n pins bounded by their maximum delay alone"
}
