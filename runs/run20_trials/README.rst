Run 20 trials
=============

Trial 20a: slew repair on the routed slice
------------------------------------------

Run 20's slice failed sign-off's ``electrical`` check with 12 pins over the 320 ps slew limit at SS, all on the enable
net ``_17200_`` of the clock gate of ``u_puq.entry_data[0]`` (one AND3x1 driving the gate, its six copies at their
clusters and five logic inputs). We ran ``flow/stages/eco.tcl`` alone on a copy of that run's routed slice at
4f431d7, with the settings in ``slice_eco_slew.tcl`` appended to the slice's settings:

.. code-block:: text

   BLOCK=fpr_slice SDC_FILES=constraints/fpr_slice.func.sdc openroad -no_init -no_splash -exit flow/stages/eco.tcl

The ECO's own lines:

.. code-block:: text

   eco: slew repair on net1699, 11 loads, buffer at (50.23, 71.96) um
   eco: slew repair on _17200_, 12 loads, buffer at (80.47, 45.58) um
   eco: slew repair on _17204_, 1 loads, buffer at (70.68, 35.77) um
   eco: slew repair on _17207_, 12 loads, buffer at (80.19, 46.55) um
   eco: 4 nets repaired for slew over 288 ps
   eco: 9 new or resized cells
   eco: 18 nets to route again
   eco: 0 router markers left
   eco: 1558 s

``slice_slew_check.tcl`` then read the ECO's database and parasitics at SS: no pin over the slew or capacitance limit,
setup +22.75 ps and hold +25.91 ps at SS (the database before the ECO: setup +24.7 ps). The FF corner, sign-off and the
detailed route in the route stage's session were not run. The ECO ran in sessions of its own here (the routed database
read back), not in the route stage's session as the flow runs it, and the change was not put into the flow: it
changes the slice's views, so the top has to be built again from its floorplan. It is the repair for the slice's next
run.
