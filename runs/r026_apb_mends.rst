r026: the APB counter pairs and BUSY mended, with development layouts of both revisions
========================================================================================

Two faults were found at the APB registers of release 1.6 (design review,
rows A1 and A2). With GEOMETRY 1, three counter reads back to back around
the edge at which a slice leaves (S S P, P P S or S P S) gave a last pair
from two snapshots, because a counter read made inside a hold closed it.
STATUS.BUSY read 0 for one read while the core held a complete slice,
because the distributor's busy term ended with ``bank_done`` one cycle
before the lane's registered term rose. Commit fd70e5b mends both in the
RTL and adds the checks to the bench's ``config`` run. The rules that the
mended RTL keeps are in the interface specification, section APB
registers, and a review of that text added rows A3 to A10.

The bench
---------

The new checks were built against the RTL before the mend and after it.
Before it, the ``config`` run stops at the failure limit::

  CHECK FAILED 467974.030 ns cycle 64353: slice 1 through an idle core: STATUS 00000001 read at pclk rise 97 after beat 0 was taken, 375 rises before the slice left, expected 3
  CHECK FAILED 597733.330 ns cycle 82197: alternating counter loop: read 26 returns 23, the first read of its four 22
  CHECK FAILED 683166.830 ns cycle 93945: SSP, first read at pclk rise 4 after slice 69 left: reads S 68, S 68, P 69, the last two from two snapshots

P P S and S P S failed the same way in a build with the other parts
turned off. The checks of reads with idle cycles were run against two
changed copies of the mended RTL: without the rule that an idle cycle after
a held read ends the hold, S P, two idle cycles, S P split its second pair;
with a hold that ends at any idle cycle, S, one idle cycle, P split. The
one-counter polling loop passes on the RTL before the mend; it is there to
show that polling is never frozen.

On the mended RTL all twelve runs pass (4.3 s together on a loaded machine;
``config`` grew from 0.4 s to 2.7 s). The worst lags seen were the fourth
rising ``pclk`` edge for the earliest count, 6 for the one-counter loop and
12 for the alternating loop, against the bounds of 4, 12 and 22.
Sign-off's function checks on the mended RTL (``--only
lock,design,bench,coverage,mutants``)::

  PASS  coverage     3 of 3 items passed
  PASS  bench        16 of 16 items passed
  PASS  mutants      2 of 2 items passed

with 99.75% of lines, 99.47% of branches, 27 of 30 mutants and 19 of 20 in
control logic caught, and the same four survivors as before.

Development layouts
-------------------

Both revisions were laid out from the committed RTL with the release's flow
and settings, in a development build with 6 and 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, release 1.6
     - Revision A, mended
     - Revision B, release 1.6
     - Revision B, mended
   * - Synthesized cells; area with macros (um2)
     - 26,104; 1,942,331.3
     - 26,137; 1,942,861.4
     - 24,937; 1,930,127.5
     - 24,883; 1,930,120.9
   * - Routed standard cells, base
     - 37,123
     - 36,913
     - 33,176
     - 33,308
   * - Routed standard-cell area, base; ECO revision (um2)
     - 613,900; 614,726
     - 609,865; 610,691
     - 581,851; 582,676
     - 584,654; 585,480
   * - Flow's setup and hold WNS (ns)
     - +0.057; +0.100
     - +0.041; +0.101
     - +0.012; +0.039
     - +0.034; +0.025
   * - Global-route overflow at the routing stage
     - 5 tracks on 5 edges
     - 2 on 2
     - 34 on 23
     - 18 on 13
   * - Router and antenna violations
     - 0
     - 0
     - 0
     - 0

.. image:: pictures/r026_b.png
   :width: 500

Revision B's base laid out from the mended RTL (development build).

Revision A's base comes out 4,035 um2 smaller than release 1.6's, and
revision B's base and ECO revision 1,449 and 2,275 um2 over its area goal
of 583,205, with a synthesized netlist of the same area as release 1.6's.
Against release 1.6's base, revision B's layout has 120 more ``buf_4``
(1,742 um2), 61 more ``dlygate4sd3_1`` (996 um2) and 65 more ``buf_2``,
against 95 fewer ``buf_1`` and 24 fewer ``buf_8``, so the growth is in
placement's buffers and in hold repair, which move by up to 1,500 um2 with
small changes (run r023). By the names that the repairs give their cells,
timing repair's rebuffering added 102 ``buf_2`` and 47 ``buf_4``, hold
repair 35 ``buf_4`` and 17 ``dlygate4sd3_1``, and slew repair 23
``dlygate4sd3_1``, while fan-out repair used 80 fewer ``buf_1``. The paths
into the APB registers and the counter copies keep over 7 ns of setup
slack at placement, so timing repair had no cause there; the new crossing from the
snapshot to the read data was not among the reported paths. A first draft of the mend, without the idle rule
of row A3, gave 613,953 um2 for revision A and 584,725 and 585,550 um2 for
revision B, with the flow's setup at 160 MHz 0.043 ns short in revision B.

Revision B's first synthesis of the committed RTL in the development build
was stale: its netlist was written after the RTL changed but had read the
draft, and the make rule of synthesis judges by dates, so it was not
redone until the netlist was removed. A clean build is not affected, and
synthesis is now redone when the content of its inputs changes.

Metal revision 2's change file names nets of release 1.3's netlist by their
synthesized names. In the mended netlist these names stand for other nets
(``net8017`` and ``net5907`` are gone, and the others have other loads), so
the change file no longer applies to a layout of the mended RTL and must be
made again on it.

Revision B's new netlist merges the test-mode bypass of ``rst_n`` and
``presetn`` into the capture and snapshot clock gates' enables, as S7
found for the copy and snapshot gates; its configurations list these
crossings as scheme ``other``. Sign-off's ``crossings`` and ``structure``
passed on development builds of both revisions from the draft.

Sign-off of the draft's base
----------------------------

A development sign-off run of revision A's base from the draft of the mend
(a layout made before the idle rule was added), at 137.5 MHz, failed three
checks. Two are the draft's missing rule, which the committed RTL has, and
the third is ``record``::

  FAIL  gatesim      22 of 24 items passed
        fail synth/test=config: fails from seed1, seed2, seed3, ones: BENCH FAIL SPSP with 2 idle cycles after read 2, slice 232 released 28 cycles in: reads S 231 P 231 S 231 P 232, the last two from two snapshots
  FAIL  rtl          5 of 6 items passed
        fail registers: 1 of 4820 registers' next states differ from the RTL: u_apb.counter_hold_open
        note: 1 registers of the RTL have no partner: u_apb.held_read_last
  FAIL  record       20 of 22 items passed
        fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_count_lag_alternating_max, bench_count_lag_least, bench_count_lag_one_counter_max, bench_count_outside_hold_old_latest
        fail excepted_endpoints: 9807, recorded as 9739 (within 0.02)

So the netlist simulation catches the draft with the committed bench. The
new bench figures and the new endpoints under the crossing exceptions need
records from the clean run of the mended RTL. Every other check passed,
among them ``crossings``, ``clocks``, ``electrical``, ``slack``, ``power``,
``ir``, ``routing``, ``drc`` and ``lvs``.

What failed or went unchecked
-----------------------------

- No layout of the committed RTL is signed off. Sign-off, the own checks
  and the hand-off views were not run on its development layouts, and the
  metal revisions were not made.
- Revision B misses its area goal on the mended RTL.
- Revision A's metal revisions cannot be made on a new layout until the
  change file is made again.
- The counter bounds rest on the worst case of two handshake round trips,
  which the bench's sweeps do not reach.
