r010: the base revision of release 1.1
======================================

This run rebuilds the base with the clock tree of run r009, the output
entries' clock gate (commit 8be8ed1) and the scan head ordered off a
synchronizer's first stage. The figures come from one clean ``make
signoff`` of commit c108395, in a fresh checkout with an empty build
folder, which built and signed off both revisions (this record for the
base, run r011 for the ECO). Sign-off recorded the figures in
``runs/signoff.csv`` with ``--record``.

The first clean run, of commit 760f306, failed sign-off's ``crossings``
check on both revisions: the new placement had put
``u_cdc.u_status_sync.stage1[1]`` last in the head part of scan chain 0,
so a synchronizer's first stage fed the lockup latch as well as its second
stage. The head part is now ordered by the same rule as the chain ends
(commit 182f631), and that run was stopped.

.. image:: pictures/r010_final.png
   :width: 480

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Run r006 (release 1.0)
     - Run r010 (release 1.1)
   * - Insertion delay, slow, every sink (own check)
     - at most 2.5 ns
     - 2.899 ns
     - 2.432 ns
   * - Insertion delay, typical and fast
     -
     - 1.808, 1.222 ns
     - 1.618, 1.143 ns
   * - Skew, slow, every sink with the SRAM clock pins
     - at most 0.5 ns
     - 0.567 ns
     - 0.497 ns
   * - Port registers against their mean, slow, typical, fast
     - 0.1 ns
     - 0.083, 0.055, 0.033 ns
     - 0.054, 0.042, 0.039 ns
   * - Idle standard-cell power (own check)
     - at most 12% of full load
     - 14.0% (5.113 of 36.430 mW)
     - 10.1% (3.509 of 34.797 mW)
   * - Setup, func, slow
     - at least +0.661 ns
     - +0.661 ns
     - +0.910 ns
   * - Setup, shift, slow
     - 0 ns
     - +2.617 ns
     - +2.056 ns
   * - Hold, fast
     - at least +0.05 ns
     - +0.078 ns
     - +0.068 ns
   * - Sign-off clock-pin slew, typical
     - 150 ps
     - 52 ps
     - 136 ps
   * - Sign-off mean clock arrival, ``clk``, slow
     -
     - 2.578 ns
     - 2.089 ns
   * - Static IR drop, VDD and VSS
     - 3%
     - 0.104%, 0.077%
     - 0.099%, 0.055%
   * - Utilization at routed area (own outline check)
     - 52% to 54%
     - 53.31%
     - 53.73%
   * - Routed standard cells
     -
     - 37,538
     - 39,526
   * - Global-route overflow before detailed routing
     - 0
     - 3 tracks on 3 edges
     - 2 tracks on 2 edges, still pending
   * - Sign-off
     - PASS
     - PASS, 29 checks
     - PASS, 29 checks

The routed design holds 1,988 more cells than release 1.0. Most are hold
buffers: the repair now aims at 0.2 ns on the global routes and runs again
after the slew repair (run r009, attempt 12). The clock-pin slew at the
typical corner rose from 52 to 136 ps, against sign-off's limit of 150 ps,
because the trees' leaves drive eight registers over longer wires than the
tree builder's did.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS kalymnos_vlc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       20 figures were written to runs/signoff.csv, not compared

Worst paths of each mode, from sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Slack
     - From
     - To
   * - func, setup, slow
     - +0.910 ns
     - ring SRAM ``u_lane[3].u_lane.u_ring_ctrl.g_half[0]``
     - ``u_asm.capture_data[217]``
   * - func, hold, fast
     - +0.068 ns
     - ``u_dist.g_lane_write[3].data_register[36]``
     - bank SRAM ``u_lane[3].u_lane.u_bank_ctrl.g_bank[0]``
   * - shift, setup, slow (recovery)
     - +2.056 ns
     - ``rst_n``
     - ``u_asm.out_keep[7]``
   * - shift, hold, fast
     - +0.068 ns
     - ``u_dist.g_lane_write[3].data_register[36]``
     - bank SRAM ``u_lane[3].u_lane.u_bank_ctrl.g_bank[0]``

The rings' read paths are still the setup-critical ones in ``func``, now
with 0.25 ns more slack than in release 1.0 although the SRAMs lead by
0.2 ns in place of 0.25. In ``shift`` the worst setup is the reset's
recovery into the output keep bits, which now sit behind the output gate.

Own checks
----------

.. code-block:: text

   PASS slow_1p08V_125C: insertion delay 2.432 ns (limit 2.5), skew 0.497 ns (limit 0.5) over 4596 sinks
     earliest 1.935 ns at u_lane[3].u_lane.u_bank_ctrl.g_bank[0].u_bank.u_macro/A_CLK
     latest   2.432 ns at u_asm.capture_data[47]$_DFF_PP0_/CLK
   PASS slow_1p08V_125C: 231 port registers, mean arrival 2.206 ns, worst offset +0.054 ns (limit 0.1)
   PASS utilization 53.73% (target 53%, band 52% to 54%): 39526 cells 622628 um2
   PASS idle power 3.509 mW is 10.1% of full load 34.797 mW (limit 15%)
   PASS scan hop slow_1p08V_125C hold into: +0.598 ns, u_cdc.u_config_ack_sync.data_out$_DFF_PP0_/Q to scan_lockup/D
   PASS scan hop fast_1p32V_m40C hold into: +0.211 ns, u_cdc.u_config_ack_sync.data_out$_DFF_PP0_/Q to scan_lockup/D

The TopMetal2 spacing, clock slew, supply feed points, scan shift through
all eight chains and the four-state reset check passed as well.

Idle power by part
------------------

``make clock-power`` on the release build, against run r008's table of
release 1.0:

.. list-table::
   :header-rows: 1

   * - Part (idle window)
     - Release 1.0 (mW)
     - Release 1.1 (mW)
   * - Clock pins of the ungated registers
     - 2.191 (410 registers)
     - 1.168 (238 registers and the lockup latch)
   * - Ungated registers' head buffers and trees
     - 1.621
     - 0.861
   * - Delay buffers
     - 0.533 (225 cells)
     - 0.346 (140 cells)
   * - Entry run, trunk, branches and taps
     - 0.508
     - 0.770
   * - SRAM clock drivers
     - 0.109
     - 0.167
   * - APB tap and its tree
     - 0.115
     - 0.159
   * - Clock gates
     - 0.029
     - 0.031
   * - Standard cells
     - 5.113
     - 3.509

The output entries' gate removed 172 registers from the idle clock, and
with them most of the east tree. The trunk, branches and taps draw more
than before, since every branch now starts with a head buffer and the taps
are buf_16.

Global routing
--------------

The last global route before detailed routing ends 2 tracks over the
adjusted capacity on 2 gcell edges, one track each, at x 122 to 130 um and
y 763 to 778 um. That is the west strip's edge beside the back-to-back
banks of lanes 1 and 2, where the coefficient and skid-buffer nets turn into
the bank channels, as in run r006. No edge is short of real tracks, and
detailed routing ends with no violation. The ``global_route_overflow`` row
stays open with this figure.

What failed or went unchecked
-----------------------------

- Skew has 3 ps of margin to its target of 0.5 ns, and the clock-pin slew
  14 ps to sign-off's limit. The flow is deterministic, so the same commit
  gives the same figures, but a change elsewhere can move them (run r009,
  attempt 10).
- The global-route overflow above.
- The own checks' self-tests are not part of ``make signoff``. After the
  run, ``make checks-selftest``, ``eco-checks-selftest``,
  ``views-selftest`` and ``idle-power-selftest`` ran on the same build, and
  each check failed every bad input. CI runs the floorplan and case
  self-tests.
