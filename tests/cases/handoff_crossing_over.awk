# ============================================================================
# handoff_crossing_over.awk : one crossing pair of a level over the limit
# ============================================================================

# Run with -v level=NAME -v skew=PS on a session's crossing_pairs.csv, and
# again on its figures.csv, so that the session's own figure agrees with
# the moved pair

BEGIN {
    FS = ","
    OFS = ","
}

FNR == 1 {
    pairs = $2 == "capture_level"
    print
    next
}

pairs && $2 == level && !moved {
    $9 = sprintf("%.2f", $6 + skew)
    $10 = sprintf("%.2f", skew)
    moved = 1
}

!pairs && $2 == "crossing_skew" && $3 == level {
    $4 = sprintf("%.2f", skew)
    $6 = "FAIL"
}

{
    print
}
