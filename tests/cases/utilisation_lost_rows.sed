# Drops rows 200 and up, which leaves the core about 54 um high.
/^ROW ROW_[2-9][0-9][0-9][_ ]/d
