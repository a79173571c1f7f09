# Deliberate fault for scripts/xcheck.sh: the lookup's ready register loses its reset and holds its value.
/^      ready_q       <= 1'b0;$/d
s/^      ready_q       <= 1'b1;$/      ready_q       <= ready_q;/
