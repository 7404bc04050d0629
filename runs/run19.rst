Run 19: the top's tree repair, stopped in the ECO
=================================================

Run 19 is ``make signoff`` from a clean clone of commit 0219a6f, begun at 07:27:07 (UTC) and ended at 09:46:58 with
exit status 2. Both levels synthesize the RTL of commit 3c0c506. Against run 18 the flow changed as follows, with the
trials in ``runs/run19_trials/README.rst``:

- 8fdaec1: long clock wires left by the gated groups' advance passes are repaired to the 45 um long-leaf bound before
  the delay chains, and the slices' clock target moves from -8 to +5 ps.
- 0219a6f: the rule tables' clock tap never takes a net that clocks a slice.

A first start a few minutes earlier was stopped by a stray kill, and its outputs were deleted.

Slice, run 19
-------------

The slice repeated run 18 exactly: its reports and views are byte-equal, and its stages took 11 s, 7 s, 63 s, 102 s,
1,668 s, 33 s, 2 s and 46 s. Its sign-off inside ``make signoff`` was SIGNOFF OPEN, 27 passed, with the mutant score
open, and its ``--release`` run at 0219a6f (08:32 to 08:43) SIGNOFF FAIL on the mutant score alone.

Top, run 19
-----------

- Placement: as run 18.
- Tree stage (542 s): worst gate clock pin 44.9 ps of slew (run 18: 246.9 ps), group means 385.1 to 411.0 ps with 52
  delay buffers, the slices' pins 184.0 to 201.7 ps, 31 delay buffers on the port registers. The slices' trim did not
  settle in 12 rounds (+0.6, +7.1, -3.3 and -3.2 ps from its aim). 4,186 hold cells, setup +26.5 ps, 85.94%.
- Global route: 172 hold cells more, setup +25.2 ps, 86.10%, 58,613 instances.
- Detailed route (08:22 to 09:45): 30,693, 6,988, 5,815, 307, 65, 30, 30, 14 and 0 violations. Extraction: setup
  +5.5 ps (worst ``g_ingress[3].out_slice[0]`` into the steering crossbar's queue), hold +6.6 ps.
- ECO: ``repair_design`` in the route stage's session stopped on RSZ-0074, a net whose global route reached 10 of its
  13 pins, and ``make signoff`` ended there.

Read on the routed and extracted ``5_route`` database, the four gate clock pins over the limit in run 18 were at 50.9
to 58.4 ps, and the worst signal pin was ``wire12830/A`` at 372.7 ps.

Fix
---

d43ae8e replaces ``repair_design`` in the ECO with a targeted slew repair: each net of 50 um or more with a load over
288 ps (the 320 ps limit less 10%) gets one BUFx6f halfway along an L-shaped path to those loads, off the slices where
possible. Run alone on run 19's routed top it repaired 4 nets and added 35 hold buffers, but its detailed route in
sessions of its own had not ended when the session closed. Run 20 ran it in the route stage's session.
