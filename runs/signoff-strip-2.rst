signoff-strip-2: sign-off of strip-8 with its pending rows
==========================================================

``signoff run -j 6 signoff/boomslang_dfe_strip.toml --record --out build/signoff-strip`` on
the same final database as signoff-strip-1 (strip-8), with the strip outline's misses entered
in ``signoff/pending`` (rows ``boomslang_dfe_strip:slack``, ``:clocks``, ``:electrical`` and
the beat goal). It ran beside signoff-6 and the patch stage, in about 70 minutes.

The verdict line::

    SIGNOFF OPEN boomslang_dfe_strip (not signed off): 25 passed; open: slack, clocks,
      electrical, goals

No check fails. The figures equal signoff-strip-1's: setup -109.8 ps at SS on the write
port's clock-gate enable, hold -12.6 ps at FF on 40 endpoints, the port registers 54.7 ps
from the mean at SS, slew on 66 pins at SS and load on 23, 828 beats per kcycle, static drop
2.25% on VSS and 1.59% on VDD, 152.9 mW.
