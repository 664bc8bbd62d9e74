signoff-7: whole run with an early launch buffer on each side of the keep-out
=============================================================================

``make place THREADS=8`` and then ``make signoff THREADS=8`` from an empty build at commit
4812cd9, in a clone of its own with ``build/`` on the machine's cache. The machine was new and
about 2.4 times slower than the one of signoff-6 (global placement 1,064 s against 530 s).
When the views were written, the sign-off command was stopped, the views were copied into
``views/base`` (commit 94dcd99), and ``make signoff-run`` and the four own checks ran on the
same build, side by side. The sign-off command printed::

   SIGNOFF FAIL flit_packer (not signed off): 26 passed; failed: routing; open: slack, goals;
   not applicable: frozen, antenna, levels, faults, record

``routing`` failed only on its pending row (``nothing fails under the pending row
flit_packer:routing:*: remove the row``): every routing item passed, so the row is removed.
Setup is met at every corner and mode (+3.3 ps at SS in func). Hold misses by 1.1 ps at FF in
func and shift on one endpoint. ``runs/signoff.csv`` is this run's.

Stages and time
---------------

=============================  ========  ==============================================
Stage                          Time (s)  Note
=============================  ========  ==============================================
Synthesis                      192
Floorplan, grid, scan swap     148
Global placement               1,064
Detailed placement             118
Clock tree                     1,160     header_valid 336.3 to 187.9 ps at SS
Global route                   1,617     setup -61.0 ps, hold -23.9 ps, overflow 2,916
Detailed route                 5,077     1 marker at its end, iteration 60
Repair round                   6,340     see below
Finish, GDS, picture           503
Views                          721       abstract, three Liberty, two SDC
Sign-off command               2,946
=============================  ========  ==============================================

The stages took 16,940 s, and with the sign-off command about 5.5 hours at 8 threads on this
machine. signoff-5's stages took 8,524 s on the earlier machine.

The tree stage put three ``header_valid`` registers east of the keep-out on
``early_launch_buffer`` (tap from ``delaynet_26_clk``) and one west of it on
``early_launch_buffer_1`` (tap from ``clknet_1_0_0_clk``). At global route the worst setup
path ran from ``u_grant_arbiter.cursor[2]`` to ``u_credit_tracker.header_count[27]``.

The route stage counted 42,825, 6,719, 5,093, 160, 15, 6, 6, 2 and then 1 marker from
iteration 15 to its end at iteration 60: an M4 spacing between ``ahead_header[703]`` and the
keep-out's obstruction at x 120.08 to 120.15 um, y 95.28 um, where the keep-out's west edge
lies at 120.15 um. That is the same case as signoff-5's marker: a guide in a gcell column that
straddles the edge, which the detour keeps because less than half of it lies inside.

Repair round
------------

On the route's extracted wires the round read setup -16.5 ps (``quarter_slot[6]`` to
``gen_ring[0].content[355]``) and hold -22.0 ps. Two leaves got a copy of their driver for
clock-pin slew, neither of them an early launch leaf. Repair reached +39.5 ps of setup against
its new 40 ps margin and +5.0 ps of hold::

   repair: 2206 nets changed, marked or over changed cells, 2206 to route again, cells 392 added, 68 resized, 34 moved, 0 removed
   repair route: 2206 nets, 10 markers, 2923 s
   repair_markers_1: 0 cells moved, 4 nets changed, marked or over moved cells, 4 to route again
   markers pass 1: 0 markers after the router
   round: 6340 s

The route stage's keep-out marker was cleared by the round's first route. The ten markers of
that route lay at two spots among new cells (M4 and M5 spacing), and the marker pass cleared
them. After the round setup read +3.3 ps: the router took 36 ps from the round's own figure,
as on signoff-6, and the 40 ps margin left the rest.

Result
------

=============================  =====================  =====================
Check                          signoff-6              signoff-7
=============================  =====================  =====================
Setup, SS, func                -20.1 ps (3)           +3.3 ps
Hold, FF                       +4.3 ps                -1.1 ps (1)
Markers after the round        1                      0
``routing``                    1 marker               passes
IR drop VDD, VSS               not read               1.05%, 1.17%
Power, workload at SS          not read               82.1 mW
=============================  =====================  =====================

The hold miss is an input path, ``fabric_data[463]`` to ``u_ingress.data_spare[463]``, at
-1.1 ps in sign-off where the finish stage's own extraction read +1.5 ps. The worst setup
paths at SS, from sign-off's reports::

   +3.3 ps   u_ingress.granted_late[3] to u_ingress.header_gate
   +13.3 ps  u_grant_arbiter.cursor[2] to u_grant_arbiter.reload
   +19.3 ps  encoded_header[1] to u_alignment_shifter.header_place[19]
   +21.4 ps  gen_queue[5].u_header_queue.entry_slot[1] to head_match

Own checks on this database: the floorplan check, the scan shift (16 of 16 chains, 13,274
scan flops) and the four-state simulation pass. The clock report fails on the plan's skew and
insertion aims (161.1 ps and 430.3 ps at SS, 126.7 ps and 311.4 ps at FF, against 40 ps and
300 ps) and passes every macro clock offset (59.6 ps or more at FF).

Next
----

- A hold stage after the repair round (``flow/hold_fix.tcl``) repairs hold to 5 ps on the
  routed database and routes only the nets that change. On this database it found two
  endpoints under the margin and added two buffers in four nets; its result is in the next
  record.
- The keep-out detour cuts every guide that reaches into the keep-out, with room for the
  spacing, for every net (route-8).

Not run: the ECO on this base.
