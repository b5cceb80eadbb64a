# First and last arrival, skew and largest slew at the registers of each clock, with derates.
foreach row [cts::measure -by_clock] {
    lassign $row clock first last skew slew
    puts [format "clock %s: arrival %.1f to %.1f ps, skew %.1f ps, largest slew %.1f ps" $clock $first $last $skew $slew]
}
