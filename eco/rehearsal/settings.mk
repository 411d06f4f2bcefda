# SESSION
# Changed nets keep their wires less the branches to the pins that they lost. On the 1.2 GHz grade's layout, a
# changed net that kept its whole wire stayed shorted on M2 beside two registers through all three rounds (four
# markers), and the trimmed wire routed without a marker in the first round (run r38).
ECO_TRIM := lost
