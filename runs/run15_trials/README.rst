Trial scripts of run 15
=======================

The scripts that made the trial figures in ``runs/run15.rst``, kept as they were run (the absolute paths are the
machine's working copies of the time; run them from a checkout of the commit named, with its ``build/`` in place).

- ``names.tcl``: on run 15's tree database, how many SI pins the scan-hop pass of d176862 kept (14 of 11,840), and
  that ``sta::find_pin`` finds every SI pin from the database's names.
- ``hops.tcl``: ``repair_hold_paths`` of the working copy on run 15's tree database with placement parasitics; the
  environment variable SIM sets the scan-input margin, and BAD makes the SI test never match, which must stop the
  pass.
- ``trial.sh`` with ``route_gr_only.tcl`` (the global-route part of ``flow/stages/route.tcl`` at 7b79b95, copied
  with 4 threads): the tree stage and the global route of 7b79b95 on run 15's placed top.
- ``eco_repair.tcl``: the ECO stage's repair of the working copy (40d3bb6) on run 15's routed top and its extraction.
- ``step.tcl``: single-step detailed routing of run 14's ECO database (NOPA=1 for ``-no_pin_access``, OFFSET for the
  first pass's window offset).
- ``reload_route.tcl`` and ``reload_access.tcl``: the first sessions of the reload probe on run 14's routed top (one
  routing pass at 6 threads; pin access computed again), whose figures ``scripts/route_reload_probe.tcl`` was then
  written to give again.
