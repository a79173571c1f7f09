# Deliberate fault for scripts/xcheck.sh: the lookup's ready register loses its reset and holds its value.
s/^      ready_q <= 1'b[01];$/      ready_q <= ready_q;/
