# SESSION
# Whether changed nets keep their wires less the branches to the pins that they lost is set for each level in the
# Makefile. On the 1.2 GHz grade's layout, a changed net that kept its whole wire stayed shorted on M2 beside two
# registers through all three rounds (four markers), and the trimmed wire routed without a marker in the first
# round (run r38). On the six-channel derivative's layout the trimmed wire left a spare's input with no access
# point (DRT-0073), and the whole wire routed without a marker (run r47).
ECO_TRIM := $(REHEARSAL_TRIM)
