Trial of the 1.1 GHz grade
==========================

The grade's first runs took every level through clock tree synthesis, scan stitching and
timing and hold repair at 909 ps, on the release's floorplan scripts, with the scan flops,
clock gates, 5% derates and uncertainty in (specification, 1.1 GHz grade, Trial gate). The
bank is the routed revision B bank and was timed as it is. Paths were read at the repair
stage with scripts/trial_paths.tcl, which puts every endpoint under its worst path and
groups the endpoints by the unit that launches and the unit that captures (setup at SS,
hold at FF). The reports are build/f1100/trial/LEVEL_repair.txt. Slack is in ps.

Gate
----

.. list-table::
   :header-rows: 1

   * - level
     - release loss, placement to routing
     - grade at detailed placement
     - grade after the trial's tree and repair
     - gate
   * - bank (revision B, routed)
     - 41
     - routed
     - +92.4 setup, +3.7 hold (timing-only sign-off run, commit 183a1a3 constraints with the 475 ps budget)
     - met
   * - dispatch
     - 76
     - +79.2
     - +97.7 setup, +14.7 hold (second trial, commit a1c2170)
     - met, 21.7 ps margin
   * - top
     - 91
     - -27.4 (ideal clocks)
     - +4.4 setup, +14.5 hold (trial C, commit 86befca)
     - missed

Dispatch
--------

The first trial used the release's clock tree and its 20 ps repair margin and ended at
+31.5 ps. Its worst classes were clock-gate enables. The release's tree clocks every gate
150 to 180 ps ahead of its registers, because the delay that balances a gated subtree is
added below the gate, at each leaf. Two changes, set only in the grade's settings, lifted
the trial to +97.7 ps without an RTL change: where every leaf below a gate is early, the
balancing delay now goes in front of the gate (flow/common/cts.tcl, hoist_gate_delay), and
repair works on every path within 100 ps (flow/common/repair.tcl, setup_repair_margin),
mostly by threshold-voltage swaps.

.. list-table::
   :header-rows: 1

   * - class (launch to capture)
     - endpoints under 100 ps
     - first trial
     - second trial
     - cause
     - fix
   * - credit counters to the crossbar's bank 3 clock-gate enable
     - 1
     - +31.5
     - +146.9 (to the key registers)
     - gate clocked 150 ps ahead of its registers
     - delay in front of the gate
   * - registered response tags to the reorder entries' answer-gate enables
     - 22
     - +44.4
     - +102.1
     - the same
     - the same
   * - lookup buffer read pointer to the issue window's data-gate enables
     - 4
     - +50.1
     - +128.5
     - the same
     - the same
   * - crossbar key registers to probe1_key and probe3_key
     - 4
     - +64.9
     - +97.8
     - a register across the column from its pin, left by a 20 ps repair margin
     - repair margin of 100 ps
   * - update merge to the crossbar
     - 8
     - +89.0
     - +102.7
     - the same
     - the same

Hold after repair is +14.2 and +14.7 ps at FF, every class at the 15 ps repair target. The
second trial's tree has a register skew of 19.8 ps at SS (12.9 ps in the release), and its
cell area after repair is 4,101.0 um2 against the release's 4,124.1 um2.

Top
---

The top was tried four times on the revision B bank's final views and on views of the
grade's dispatch written from its repair stage. The first views read 235.5 ps of register
latency for the dispatch's 302.0 ps, because flow/fib_top/abstract.tcl estimated the wires
before it propagated the clock, and were written again after that was fixed.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - repair stage
     - update inputs
     - scan, upper banks
     - request inputs
     - rsp_ready
   * - A
     - port registers without clock gates, dispatch latency misread
     - -7.5
     - -7.5
     - +19.6
     - +54.8
     - +104.5
   * - B
     - views fixed, the input data at the last multiplexer level in the RTL
     - -9.0
     - -9.0
     - +21.7
     - +55.2
     - +104.1
   * - C
     - one AND-OR cell between pin and port register (fib_port_select), port buffers beside their pins
     - +4.4
     - +4.4
     - +21.2
     - above 100
     - +70.9
   * - D
     - C with skid entries without clock gates and repeaters on every wire over 50 um
     - -19.3
     - +9.2
     - -19.3
     - above 100
     - +72.1

Trial C is kept. Its classes and their causes:

- Update inputs (upd_*, 256 to 344 endpoints, +4.4 to +50.3 ps). The 550 ps outside delay
  leaves 329 ps after uncertainty. The budget counts from a reference register at the mean
  arrival, and the timer removes no common clock pessimism between that register and the
  capturing one, so the 5% derates on about 500 ps of latency cost about 50 ps at SS and
  32 ps at FF. With no hold budget outside, each input then needs 60 to 70 ps of hold delay
  at FF, which is five or six hold buffers and 130 to 190 ps at SS. The AND-OR select
  (41.5 ps) replaced three gates (105 ps), and the hold repair took part of the gain back.
- Scan ports of the upper banks (scan_in and scan_out 2, 3, 6, 7, +21.2 to +35.7 ps). The
  func-mode scan budget is 500 ps, the revision B bank's view asks 102.9 ps of setup at
  scan_in[1] for its own path to the first flop, and the wire climbs from the south pins to
  the upper banks' pins. Repeaters every 50 um (trial D) made the path 41 ps longer, since
  the view's setup does not fall with a sharper edge.
- rsp_ready (+70.9 ps), which now also selects the last level of the result register.

Hold is +14.5 ps at FF after repair in trial C. The top's loss in the release came mostly
from hold buffers on the update inputs, which the trial already holds, and the release's
top gained 8.3 ps between repair and the final stage. The gate is missed by the top's port
classes, which three changes to the port logic and its placement did not lift above
+21 ps. What limits them is the port budgets that the specification keeps at 909 ps
(550 ps and 500 ps outside, no hold budget) with the timer's pessimism on a reference
register, and the reused bank's scan path. The grade's RTL is frozen at trial C with this
miss listed.
