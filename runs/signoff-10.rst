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

The sign-off command started at 14,822 s of stages plus the make steps between them. Its
``lock`` and ``rebuilt`` checks passed, and it was still running, with every check so far
passing, when this record was first written. Its verdict, its time and the own checks follow
in this record once they end.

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
