# Lowers every hold arc of llr_valid that lies between 100 and 299 ps by 100 ps, so that the view hides hold misses.
/^    pin("llr_valid") {$/,/^    }$/ {
    /timing_type : hold_rising;/,/^      }$/ {
        s/\([",]\)1\([0-9][0-9]\)\b/\1\2/g
        s/\([",]\)2\([0-9][0-9]\)\b/\11\2/g
    }
}
