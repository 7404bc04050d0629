Trial scripts of run 16
=======================

The scripts that made the trial figures in ``runs/run16.rst``, kept as they were run (the absolute paths are the
machine's working copies of the time; run them from a checkout of the commit named, with its ``build/`` in place).

- ``cts.sh``: the tree stage of the working copy (the trim of 789dc07, with the offset still at -14 ps) on run 15's
  placed top (``3_place.odb``) with run 15's slice views, 4 threads.
- ``grt.sh``: the global route of that tree database with ``runs/run15_trials/route_gr_only.tcl``, 4 threads.
- ``clock_chains.tcl``: the top's register mean, the slices' clock pins and each stage of their delay chains at SS
  (or at PROBE_CORNER), on a tree database with placement parasitics or on a routed one with its SPEF
  (PROBE_STAGE=4_cts or 5_route).
- ``worst_setup.tcl``: the five worst setup endpoints and the worst path of a tree database at SS.
- ``late_register.tcl``: the hold path into ``g_ingress[0].u_ingress.out_request[97]`` on the routed top with its
  SPEF at SS, with both clock paths expanded (run from the clone of 789dc07 after run 16).
