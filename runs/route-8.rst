route-8: every guide that reaches into the keep-out taken round it
==================================================================

The route stage alone, at 6 threads, on signoff-7's global-route database (commit 4812cd9),
with one change to ``flow/incremental.tcl``: the detour round the keep-out cuts every guide
that overlaps the keep-out, kept 200 database units clear of its edge, for every net. Before,
only nets that a marker at the keep-out names were cut that way, and other nets kept a guide
that straddled an edge when less than half of it lay inside. signoff-7's route stage ended
on such a guide with one marker, an M4 spacing between ``ahead_header[703]`` and the keep-out's
west edge, as signoff-5's did.

The detour took the guides of 198 nets round the keep-out (29 in signoff-7). The router
counted 44,926, 7,527, 5,289, 196, 18, 1, 1, 1 and 0 markers and ended at zero at its
iteration 10, in 6,676 s at 6 threads beside signoff-7's repair round.

======================  ===========================  ===========================
                        signoff-7 route stage        route-8
======================  ===========================  ===========================
Nets detoured           29                           198
Iteration 0, 1          42,825, 6,719                44,926, 7,527
End                     1 marker at iteration 60     0 markers at iteration 10
======================  ===========================  ===========================

Timing was not read on this route, and no repair round ran on it. The change is committed
after signoff-7, so the next whole run has it in the route stage and in every incremental
route of the repair rounds.
