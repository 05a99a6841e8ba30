# bit 6 of the strongest power of a beat held at 0 in its register, so that a cross-beat compare that
# it decides goes the wrong way
s/^\( *beat_power <= node_power\[LEVELS\]\[0\]\);$/\1 \& ~17'h00040;/
