signoff-6: sign-off of trim-1 with the pending list brought up to date
=======================================================================

``signoff run -j 8 signoff/boomslang_dfe.toml --record --out build/signoff-base`` on the
same final database as signoff-5 (trim-1), after the pending rows for slack and clocks, under
which nothing failed any more, were removed and the electrical row was brought to
signoff-5's figures. It ran beside the strip outline's sign-off runs, in about 63 minutes.

The verdict line::

    SIGNOFF OPEN boomslang_dfe (not signed off): 26 passed; open: electrical, goals

No check fails. Every figure equals signoff-5's: setup +2.6 ps at SS, hold +1.1 ps at FF,
the port registers within 49.1 ps of the mean at SS, slew over the limit on 13 pins at SS
(worst 385.3 ps) and load on one pin (23.4 fF against 23.0), 828 beats per kcycle against
1000, static drop 2.50% on VSS and 1.46% on VDD, 153.8 mW.
