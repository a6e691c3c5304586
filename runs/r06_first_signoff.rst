r06: first whole sign-off run
=============================

The first routed layout (commit 9a8cc07, the enlarged core of r04) went
through a whole ``signoff run signoff/colobus_spg.toml`` in 23 minutes, 22 of
them in DRC. Verdict SIGNOFF FAIL: 27 checks passed, crossings and record
failed, and mutants stayed open.

.. code-block:: text

   FAIL  crossings    2 of 3 items passed
     fail unlisted/func: 18 crossings with no [[crossing]] entry: u_ring.acknowledge (clk)
       to u_ring.u_sync_acknowledge.stage1 (ring_clk), u_ring.cfg_valid (clk) to ...
   OPEN  mutants      23 of 30 caught (1 others proved equivalent, 1 set aside)
   ERROR record       runs/signoff.csv has no row for colobus_spg
   PASS  slack 39 of 39, clocks 16 of 16, electrical 19 of 19, routing 6 of 6,
         drc 3 of 3, lvs 12 of 12, gatesim 24 of 24, rtl 7 of 7, equiv 6 of 6, ir 2 of 2

Figures: setup +0.533 ns (slow), hold +0.061 ns (fast), clock latency 1.84
ns and skew 0.29 ns by sign-off's measure, 0 router violations, 0 DRC, 45,154
placed cells, IR drop 0.10% fed over every TopMetal1 strap, power 78.6 mW.

Causes and fixes:

* crossings: the ring's synchronizers and the shadow-to-staging copy had no
  entries. They are now listed, the four synchronized levels as synchronizers
  and the shadow as qualified data behind the synchronized request.
* record: runs/signoff.csv is written by the next whole run with --record.
* mutants: the seven survivors change no output (signoff/pending gives each).
* ir: the run fed the grid over all its TopMetal1 straps, which shows little.
  The configuration now feeds it only where the chip's TopMetal2 straps cross,
  at the pitch of the integration notes.

Not judged by this run: starting utilization, which was 46.7% (r04), and the
project's own scripts, which ran separately.
