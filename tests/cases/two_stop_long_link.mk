# a link allowance of 500 ps against the specification's 100 ps, which no hop can fit
LONG_LINK_DELAY := 460
LONG_LINK_SKEW := 40
LONG_LINK_ALLOWANCE := 500
