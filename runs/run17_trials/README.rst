Trial scripts of run 17
=======================

The scripts that made the trial figures in ``runs/run17.rst``, kept as they were run (the absolute paths are the
machine's working copies of the time; run them from a checkout of the commit named, with its ``build/`` in place).

- ``cts.sh``: the tree stage of commit fb4fb7b (the long-leaf taps) on run 16's placed top (``3_place.odb``) with
  run 16's slice views, 4 threads.
- ``grt.sh``: the global route of that tree database with ``runs/run15_trials/route_gr_only.tcl``, 4 threads.
- ``late_ports.tcl``: the clock mean, the port registers' mean, earliest and latest at SS, and the clock path of the
  ten latest port registers, buffer by buffer (PROBE_STAGE=4_cts with placement parasitics, or a routed stage with its
  SPEF).
- ``sink_mean.tcl``: the mean and latest ``clk_core`` register clock arrival at SS on run 16's final top with its
  SPEF, with the environment's derates and with them removed.
