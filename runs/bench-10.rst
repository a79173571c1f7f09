bench-10: random initial values and the count unit's undriven requests
======================================================================

The count unit declared ``REQUEST_N = 4 * BANK_N + 2`` (18) bank-arbiter requests, while the
process that fills ``request_target`` drives 14: four queue heads, the commit, four parked
updates, the internal operation and four zeroing requests. Requests 14 to 17 were assigned by
no process. Yosys with the slang front end elaborates them, after ``proc``, as 16 undefined
bits driving ``u_count_unit.request_target``; in a two-state simulation they take the random
initial values, in a zero-initialized one they are 0. RTL revision 3 now sizes the requests
as ``3 * BANK_N + 2`` (commit ``4c0260b``). Every run used Verilator 5.046 with
``+zone_cleared`` and ``+period_ns=1``.

Bench case
----------

The listed workload run (seed 1) now starts from random initial values
(``+verilator+rand+reset+2 +verilator+seed+1``) and fails below 812 source beats per kcycle
(``+min_beats=812``): the lowest zero-initialized rate over seeds 1 to 6 (822.9) less their
spread (10.4). The sign-off takes at most twelve listed runs, so this run replaces the
zero-initialized one; with the mend both give the same figure on every seed tried.

Results
-------

``+test=workload +seed=N +zone_cleared``, source beats per kcycle, with zero and with random
initial values (``+verilator+seed+N``):

====  ================  ================  ================  ================
seed  before, zero      before, random    after, zero       after, random
====  ================  ================  ================  ================
1     823.6             794.6             823.6             823.6
2     822.9             755.0             822.9             822.9
3     826.9             731.3             826.9             826.9
4     830.8             678.2             830.8             830.8
5     824.6             741.8             824.6             824.6
6     833.3             743.7             833.3             833.3
====  ================  ================  ================  ================

"Before" is the count unit of commit ``5776867``, "after" the mended one. With
``+min_beats=812`` the listed run fails before the mend::

    ERROR cycle 30374: workload: 794.6 source beats per kcycle, below +min_beats=812
    BENCH FAIL: 1 errors

and passes after it (823.6). ``make bench-rate RATE_RANDOM=1`` repeats the right-hand column.

``signoff run --only lock,design,bench,coverage,mutants`` on the mended RTL with this run list
passed: 16 of 16 bench items, 99.70% of lines and 99.0% of branches covered, 28 of 30 mutants
and 18 of 20 control mutants caught, the survivors being 11, 18, 96 and 101 as in mutants-4.

Unassigned bits elsewhere
-------------------------

``scripts/unassigned_check.sh`` (``make unassigned``, in CI) lists every named variable that
the RTLIL after ``proc`` drives with an undefined bit. On the revision before the mend it
lists ``u_count_unit.request_target`` (16 bits, seen twice through the port of the arbiter)
and the arbiter's ``candidate`` bits derived from it, and nothing else; on the mended RTL it
lists nothing. ``make unassigned-fault`` plants the old declaration in a copy and must see the
check fail. Undefined constants on cell inputs are not counted: array reads out of range,
case defaults and the hold branches of flop processes, which the code asks for.

Netlist
-------

The synthesized netlist changes: 148,279 cells against 149,470 before (16,346 buffers against
16,216, 19,419 um2 against 19,522 of cell area), so the layout of both outlines starts again
from synthesis. No equivalence check of the two netlists was run.

Not checked
-----------

* Undefined constants on cell inputs are not traced to show that no index goes out of range.
* Only the workload run starts from random initial values among the figures' runs; reset_both
  (seed 12) is the other listed run that does.
