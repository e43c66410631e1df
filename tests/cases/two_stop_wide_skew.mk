# a clock skew of 300 ps between the stops, far beyond the allowance, so that a hop can no
# longer hold its data
WIDE_SKEW_DELAY := 0
WIDE_SKEW_SKEW := 300
WIDE_SKEW_ALLOWANCE := 300
