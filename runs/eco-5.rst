eco-5: a second ECO start on route-6, unroutable
================================================

The ECO stage ran again on route-6's routed database with three changes against eco-4, each
from a miss of signoff-4:

- Port registers more than 40 ps after the mean clock arrival were moved to the net that
  drives their leaf clock buffer, for the port-register spread of 61 ps against 50.
- Hold repair with an 18 ps margin instead of 10, for the 20 ps that the new route took from
  scan paths. A first try at 25 ps found 33,982 endpoints and stopped when its buffers passed
  5% of the cells (RSZ-0060), so the buffer limit was raised to 20%.
- Slew and load repair with 20% margins, for the 106 slew misses after the route.

::

    ECO: clk_core mean arrival 402.6 ps, 668 port registers more than 40 ps late, 668 moved a level up
    ECO: swap pass 8, 8 cells to SLVT, SLVT share 11.2%
    worst slack max -11.31
    [INFO RSZ-0034] Found 1164 slew violations.
    [INFO RSZ-0038] Inserted 1629 buffers in 1060 nets.
    [INFO RSZ-0046] Found 26063 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 26930 hold buffers.
    ECO: 34663 cells new or changed, wires of 133299 nets removed

The route stage could not read the database. The global router's check of the guides
crashed in its pin access (signal 11 in ``GlobalRouter::findPinAccessPointPositions``), and
with that check replaced by a count of the guides (195,591 nets), the detailed router
stopped with "out of memory" while reading the design, with 41 GB free. The database was
not traced further. The moved clock pins are the first suspect, since eco-4's database,
made without them, routed clean; the 26,930 hold buffers, 3.5 times eco-4's, are the
second.

A third start without the port-register move, with a 15 ps hold margin (16,026 endpoints,
15,940 hold buffers, a 10% buffer limit) and the 20% slew and load margins, ended the same
way: the route stage crashed in the global router's pin access as it opened the database.
So the moved clock pins are not the cause. What eco-4 did not have is the margins of
electrical and hold repair and the two to three times as many new cells; which of them
breaks the database was not found.

All three changes were taken out of the ECO stage again, so that the flow builds eco-4's
database. The port registers' spread is better fixed in the clock-tree stage, where the
tree is built, than by moving pins on a routed database. The sign-off of record stays
signoff-4.
