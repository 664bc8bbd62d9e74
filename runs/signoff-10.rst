signoff-10: whole run on an otherwise idle machine, at 14 threads
=================================================================

``make signoff THREADS=14`` from an empty build at commit 6ce86bf, in a clone of its own with
``build/`` on the machine's cache, started when the ECO's sign-off command had ended, with
nothing else running. The flow inputs are those of signoff-9 (commit ceef318), so the run
measures the time that signoff-9 could not, and repeats its results at the same thread count.

Stages and time
---------------

=============================  ==========  ==========  ==========================================
Stage                          signoff-9   signoff-10  Note
                               (s)         (s)
=============================  ==========  ==========  ==========================================
Synthesis                      190         171
Floorplan, grid, scan swap     110         152
Global placement               1,067       1,296
Detailed placement             125         159
Clock tree                     994         1,038
Global route                   1,191       1,411       setup -61.0 ps, hold -23.9 ps, as signoff-9
Detailed route                 3,025       3,319       the same marker counts, 0 at iteration 10
Repair round                   4,358       4,381       2,118 nets, then 5 nets, 0 markers
Hold stage                     1,703       1,674       1 buffer, 2 nets (711 s of routing)
Finish, GDS, picture           523         511
Views                          993         710         signoff-9's beside the ECO
Stages to the views            14,279      14,822
=============================  ==========  ==========  ==========================================

The machine was not faster for being idle. Global placement, the clock tree, global route and
detailed route, which use every thread, took 7 to 21% longer than in signoff-9. Synthesis,
which uses one, was 10% faster. We read this as a change in the speed of the host, which
this record does not examine further.

Sign-off
--------

The sign-off command took about 3,330 s (its last check, ``routing``, ended at 3,331 s) and
printed::

   SIGNOFF OPEN flit_packer (not signed off): 28 passed; open: goals; not applicable: frozen,
   antenna, levels, faults, record

``lock`` passed here, where signoff-9's clone had no lock to compare with. The one open item
is the sector rate, 0.998 against 1.0, on its pending row. The figures that the command wrote
to ``runs/signoff.csv`` equal signoff-9's in every row. The own checks all passed (``signoff:
5 passed, 0 failed``): the floorplan check, the clock report (``clk`` skew 158.0 ps and
insertion 427.2 ps at SS, as signoff-9), the scan shift through all 16 chains and the
four-state simulation.

Whole run
---------

``/usr/bin/time`` gave 5:12:21 for the whole of ``make signoff``, 18,742 s, against the five
hours asked. The stages to the views took 14,822 s and the sign-off command with the own checks
the remaining 3,920 s. The run is therefore 742 s over on an idle machine, and signoff-9's
estimate of about 4.7 hours did not hold. The host ran the threaded stages slower than on
signoff-9's day. With signoff-9's stage times up to the finish and this run's views, sign-off
command and own checks, the sum is 17,916 s, within five hours by 84 s, which leaves no margin
for the host's speed.

The largest items that do no design work are the router's passes over the whole block for a
few nets. The repair round's marker pass routed 5 nets in 1,129 s, and the hold stage routed
2 nets in 711 s, most of both in pin access and a detailed-route iteration over every worker.
Cutting those is the next step for the time target. This run does not try it.

Same results as signoff-9
-------------------------

Every stage printed the figures of signoff-9: global route at setup -60.98 ps and hold
-23.90 ps, the route's markers 44,926, 7,527, 5,289, 196, 18, 1, 1, 1 and 0, and the repair
round's 2,118 nets with 365 cells added, 72 resized and 37 moved. The sign-off command's
``rebuilt`` check found the views equal to those committed from signoff-9 in ``views/base``.
The large views against signoff-9's:

===================  ============  ==================  ==============================================
File                 Bytes         SHA-256, first 16   Against signoff-9
===================  ============  ==================  ==============================================
``6_final.v``        12,591,784    686c4e11d1457eb5    identical
``6_final.spef``     221,725,339   e6bb923e0681084b    identical but for the date line
``6_final.gds``      188,679,816   8b3bde28a0e1e603    identical but for the dates in the library and
                                                       structure headers (133 records)
===================  ============  ==================  ==============================================
