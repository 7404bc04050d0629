Run 15: clean rebuild with the scan-hop hold pass, and a trial sign-off of its routed top
========================================================================================

Run 15 is ``make signoff`` from a clean clone of commit bc50226, with no change to the clone while it ran. It is the
first run with the scan-hop hold pass of d176862 and the first whole run with the tree stage's port-register balancing
after the scan reorder (e463715) and the slices aimed 14 ps ahead of the top (d74c9e4), which run 14 had not carried
past its ECO. Both levels synthesize the RTL of commit 3c0c506. Routing used 8 threads and every other stage 4.

The run was started at 04:28 (UTC) and stopped at 08:29, 4 hours 0 minutes 50 s in, in the top's ECO stage: the
ECO's repair added two hold buffers at a clock-gate enable that held +28.5 ps, so its incremental detailed route went
over the whole top (317 markers at 40% of its first pass), as in run 14. Run 15 therefore has no final top database
of its own, no sign-off run of the top and no own checks from ``make signoff``. A trial on a copy of its routed top
stands in for those (see below); it is no release database.

Slice, run 15
-------------

Stage times: synthesis 17 s, placement 1 minute 43 s, the tree 2 minutes 37 s, the route stage 38 minutes 16 s (8
passes, no marker), the ECO 29 minutes 8 s (75 hold endpoints under its 5 ps margin, 29 buffers, 148 nets routed
again; the first round stopped on DRT-1231 at ``u_drain.job_entry[7][57]``'s SE pin, and the second ended with no
marker), the final stage 55 s. Its views were written at 05:44, 1 hour 15 minutes after the start.

``signoff run signoff/fpr_slice.toml --release -j 3 --out ...`` on the slice's final database, started in the clone
while the top was built, took 29 minutes 33 s. It ended SIGNOFF FAIL with 27 checks passed and only the mutant score
failed (24 of 30 against 26, as before). Its ``record`` check passed against ``runs/signoff.csv``. The figures equal
run 13's: setup +44.6 ps at SS and hold +9.7 ps at FF in both modes, utilization 52.00% (51.997%), cell area
3,888.0 um2, 26,213 placed cells, IR drop 0.93% (estimate), clock slew 35.1 ps at TT and port skew 23.4 ps at SS.

Top, run 15
-----------

Placement took 9 minutes, the tree 13 minutes 21 s and the route stage 2 hours 4 minutes (8 passes: 30,350, 6,651,
5,281, 301, 7, 1, 1, 0). The tree stage aimed the gated groups at 647.7 ps, as in run 13, and put the slices' clock
pins at 317.4, 316.9, 305.6 and 306.8 ps. It inserted 9,117 hold buffers in its first pass, 10 in the scan-hop pass
and 406 in the input-port pass, and left setup at +21.3 ps. Global route left no overflow; after its repair, setup
read +25.4 ps and the cell area 9,421.6 um2. The flow's extraction of the routed top read setup +20.0 ps and hold
+6.1 ps.

Trial on the routed top past its ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clone at bc50226 took run 15's ``5_route.odb`` as the ECO's output (``5_eco.odb``) by hand, with the slice's
build copied in, and ran the final stage and the GDS step as make runs them. On it, ``signoff run
signoff/fpr_top.toml -j 6`` (47 minutes 34 s, with the slice's ``--release`` report of run 15 in place) gave
SIGNOFF OPEN with 28 checks passed and only ``levels`` open, on the slice's mutant score. ``make -k own-checks`` ran
on the same databases. This database is not a release database: it skips the ECO stage, and its stamps were not
computed.

.. list-table::
   :header-rows: 1

   * - check
     - run 13 (sign-off)
     - run 15, trial
   * - setup at SS / hold at FF, TT, SS (ps)
     - +2.6 / +0.9, not listed, +8.2
     - +20.0 / +6.1, +14.7, +24.6
   * - port skew at SS / TT / FF (bound 58.8 ps)
     - 85.7 / 60.8 / 46.8 ps, 6 and 2 over
     - 55.4 / 40.5 / 31.9 ps, none over of 1,279 (latest ``g_ingress[0]`` ``out_request[97]``)
   * - clock slew at TT (bound 60 ps)
     - 43.3 ps
     - 38.8 ps
   * - IR drop VDD / VSS (estimates, bound 2%)
     - 1.39% / 1.75%
     - 1.37% / 1.66%
   * - placed cells, cell area, utilization
     - 59,971, 9,290.8 um2
     - 59,982, 9,291.4 um2, 87.11%
   * - routing, DRC, LVS
     - clean
     - clean (0 router markers, 0 DRC markers in the windows that sign-off drew)
   * - ``scripts/flat_timing``, func SS setup / FF hold (at the slices' ports)
     - +2.6 (+28.9) / +0.9 (+12.2) ps, pass
     - +32.9 (+32.9) / +6.1 (+7.9) ps, pass; shift SS hold +24.6 ps, FF +6.1 ps
   * - ``scripts/clock_levels``, slices' register means from the top's at SS (bound 15 ps)
     - +17.4, +0.6, +8.3, +12.6 ps, fail
     - +20.2, +2.5, -8.7, -2.5 ps, fail at ``u_slice0``
   * - the same at FF
     - +7.6, -1.0, +4.4, +7.2 ps
     - +9.0, +0.1, -4.9, -0.9 ps
   * - ``scripts/power_ratio``, top with its slices
     - 8.29%
     - 8.32% (4.584 / 55.099 mW, standard cells)
   * - scan shift, four-state run, SLVT share, utilization and channels
     - pass
     - pass: 4 and 24 chains of 1,239, no unknown control output, 5.93% SLVT over the block, slice 52.00%, channels
       11.916 um

The top's insertion at SS is 634.4 ps to its registers and 331.5 to 331.7 ps from each slice's clock pin to the
slice's registers (196.7 to 196.9 ps at FF, where the top's registers take 379.1 ps). ``scripts/latency_netlist`` read 10
cycles from header to PSID on the top's final netlist with the slice's final netlist in every slice (bound 10). The
own checks took 57 minutes beside the sign-off run; the target ended with exit status 2, on the clock-level check
alone.

The worst setup path (``runs/fpr_top_run15_trial_worst_setup.txt``) runs from ``u_slice0``'s result port into the
return crossbar's queue pointer, and the worst hold path (``runs/fpr_top_run15_trial_worst_hold.txt``) from an
egress header register into ``g_egress[1]``'s ``in_result``. The slice's worst paths of run 15 are in
``runs/fpr_slice_run15_worst_setup.txt`` and ``runs/fpr_slice_run15_worst_hold.txt``. The pictures of the trial's
routed top and run 15's final slice, drawn by ``make pictures`` in the trial clone, are ``runs/fpr_top_run15_trial.png``
and ``runs/fpr_slice_run15_final.png``.

The clock levels miss at ``u_slice0`` only. The tree stage put the slices' clock pins at 317.4, 316.9, 305.6 and 306.8
ps in its own estimate, 11.8 ps apart although all four aim at one target, and routing moved ``u_slice0``'s pin to
322.9 ps. The balancing adds whole delay buffers, which would explain a spread of this size; that was reasoned and
not traced. The other three slices lie within 8.7 ps of the top at SS.

The scan-hop hold pass held 14 scan inputs
------------------------------------------

Run 15's route-stage log reads "No hold violations found" for the scan-hop pass at 30 ps, one line after the first hold
pass left a scan input at +11.8 ps. The pass of commit d176862 chose the endpoints that it keeps by comparing the
timer's full pin names with names built from the database, and the timer escapes the brackets in instance names
while the database does not. On run 15's tree-stage database, 14 of the top's 11,840 SI pins matched, all of
registers whose names have no brackets, and the other 11,826 were taken out of the repair with the non-SI endpoints.
The 24 buffers at 20 scan inputs that the trial on run 14's tree reported (see the record of run 14) came from the
same 14-name selection, and run 15 was built with it.

Commit 7b79b95, after the run, tells the SI pins apart by their library pin's name and stops the stage unless the pass keeps as many
scan inputs as there are scan flops. With a copy of the check whose pin-name test never matches, the stage stopped
with "scan hops: 0 scan inputs kept for the repair, against 11840 scan flops". On run 15's tree-stage database, with
placement parasitics, ``repair_hold_paths`` then added:

.. list-table::
   :header-rows: 1

   * - scan-input margin
     - cells added (first pass, scan hops, input ports)
   * - 20 ps
     - 3,847 (201, 3,637, 9)
   * - 25 ps
     - 4,489 (201, 4,279, 9)
   * - 30 ps (the top's setting)
     - 5,112 (201, 4,902, 9)

Most scan inputs stand at the first pass's 15 ps after it, so any wider margin buffers nearly all of them. A margin
for all scan inputs is therefore costly; the hops that moved in run 14 ran between two gated groups, and a selection of
those alone was not written.

A trial of 7b79b95 on run 15's placed top (``flow/stages/cts.tcl`` and the global-route part of
``flow/stages/route.tcl``, 4 threads, in a worktree of that commit) added 5,020 buffers in the scan-hop pass of the
tree stage and 269 more at global route, left no overflow, and read setup +22.3 ps after the tree and +31.2 ps after
the global route's repair, with the cell area at 9,943.5 um2 against run 15's 9,421.6 um2. It was not routed.

Run 15's ECO found the second fault of the pass: it false-paths the register data pins and the outputs but leaves
the clock-gate enables and the macro inputs timed, so it repaired ``_73546_/ENA`` at +28.5 ps against the scan
inputs' 30 ps. Commit 40d3bb6 takes those endpoints out too, and the ECO stage now drops the scan inputs' margin,
which is an allowance for the movement under detailed routing that a routed database no longer has ahead of it. On
run 15's routed top, with the flow's extraction read at SS and FF, the ECO's repair of 40d3bb6 adds no cell (worst
hold +4.8 ps in that session), so the ECO stage would have passed the routed database on.

Why the top's ECO did not converge in run 14
--------------------------------------------

``scripts/route_reload_probe.tcl`` reads a routed database in a new session, as the ECO stage does, and reports
figures without a pass or fail. On run 14's routed top (``5_route.odb``, whose route stage ended with 0 markers):

- ``PROBE_MODE=check`` (the router's own rule check, ``drt::check_drc``, over the whole die, 4 threads) reads 833
  markers: 553 ``Lef58EolKeepOut`` (264 on M2, 199 on M3), 141 metal spacing, 61 corner spacing, 56 end-of-line
  spacing and 22 minimum width. 748 of them name one net as their only source, and they lie between y = 100 and
  180 um. Run 13's sign-off drew its DRC deck on 168 of the top's 840 windows and found the GDS clean there; whether
  these markers are in the GDS was not checked.
- One detailed-routing pass of the unchanged database (``PROBE_MODE=route`` at 4 threads, and before it
  ``runs/run15_trials/reload_route.tcl`` at 6) repeats the ECO's first pass of run 14 figure for figure in both
  sessions: 302 markers at 20%, 370 at 30%, 542 at 50%, 564 at 60%, and DRT-1231 on
  ``u_return_xbar.u_crossbar.queue_data[889]``'s SE pin, the pin on which the ECO's first round stopped. The ECO's
  two hold buffers are therefore not the cause: a routed top read back into a new session carries the markers and the
  stop by itself.
- ``PROBE_MODE=access`` (pin access computed again on the routed top, 4 threads) leaves no signal pin without a
  preferred access point (0 of them). In the router's public source, DRT-1231 is raised in a routing window when none of a pin's access points
  lies inside that window, so the stop comes from the window that holds the pin, not from pin access as such; that is
  read, not traced in this design.
- On a database that already has wires, the router runs its first three passes in its incremental mode, which routes
  only nets without wires and leaves the rest alone (in the router's public source, the rip-up mode of the stock
  schedule's passes 0 to 2 is switched to incremental when any net has wires). Markers on routed nets cannot fall in those passes, which matches run 14's
  third round (883 and 866 markers after its first two passes). The slice's ECO of run 15 shows the same shape: its second
  round read 351, 273 and 269 markers after its three incremental passes, then 3, 1, 1 and 0 once the passes that rip
  up nets at markers began.

Two remedies were tried on run 14's ECO database (``5_eco_global.odb``) by hand and failed: the router's
``-no_pin_access`` stopped on an assertion in its pin-access table, which fits the two new buffers having no stored
access points; and a single-step route whose incremental pass used a shifted window grid (offset -3) crashed in the router's
boundary-pin merge. A first pass with ``-no_pin_access`` on the unchanged routed top reached 60% without DRT-1231 and was then
killed by the machine's memory limit, while two other sessions of 15 to 20 GB ran; it was not repeated.

What is left, and untested: routing the ECO in the route stage's own session, where the router keeps its state and
follows the database's changes, so that nothing is read back.
