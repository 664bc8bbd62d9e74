eco-1: the credit-return ECO on route-3's final database
========================================================

``make -o build/flow/6_final.odb eco THREADS=4`` on a copy of route-3's final database
(``6_final.odb``, the database that signoff-2 judged), so that the base was taken as it
stood and not rebuilt. The pin stage ran at commit 87fd906 and the repair round and finish
at commit 779a294. Then ``make clock-compare eco-cell-count``, ``make views-eco`` and the sign-off command on
the ECO's configuration with ``--only lock,timing`` and ``--only frozen``.

Two earlier tries stopped. The first pin stage was ended by the kernel at 19 GB during its
router's iteration 0, while another session's runs held 31 GB of the machine's 48, so the
router of every round now runs in a session of its own (17 GB at the most here). The first
repair round stopped on its own check, because the incremental global route had taken the
wires of 25 unchanged nets besides the 211 changed ones (the read data of five data-buffer
macros among them, beside the hot spot where the slew buffers went). Such nets are now
routed again with the changed ones.

What the stages did
-------------------

From the stages' reports (``eco_pins_round.rpt``, ``eco_repair_round.rpt``)::

   pins: 73 ports moved to the east edge, y 125.28 to 166.32 um, 0.562 um apart
   [INFO RSZ-0098] No setup violations found
   ECO pins: 73 pins moved, 73 nets to route again, cells 0 added, 0 resized, 0 moved, 0 removed
   eco_pins route: 73 nets, 2615 markers, 1306 s
   clock tree frozen: 1579 nets, 1577 driving cells
   clock-pin slew buffers: 0
   [INFO RSZ-0038] Inserted 102 buffers in 111 nets.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0033] No hold violations found.
   eco_repair: 211 changed nets and 25 more without wires after the global route
   eco_repair: 211 nets changed, 236 to route again, cells 102 added, 5 resized, 2 moved, 0 removed
   eco_repair route: 236 nets, 5987 markers, 2287 s

The moved nets needed neither buffers nor sizes: on the global-route estimate the worst
setup slack from any input was 95.9 ps at SS and the worst hold at FF on a credit register
+26.6 ps, where route-3 had read +3.4 ps on its extracted wires. The repair round's
changes are those that repair-2 made on the same route, less the clock-pin buffers, which
the frozen tree rules out, and the hold buffer, which the longer credit wires made
unnecessary.

The own checks::

   PASS clock cells: 0 of 1577 changed (master, location, orientation, nets on the pins)
   PASS tree nets: 0 of 1579 changed (pins on the net)
   added 102, moved 2, removed 0, resized 5, limit 3123 (3% of the base)
   PASS cells added and moved: 102 added and 2 moved, 104 together against a limit of 3123

Timing at the moved and rebudgeted ports, from the finish stage's extraction
(``final_ports.rpt``)::

   sector_outputs   ss     setup       394.1  sector_valid_reg/QN to sector_valid
   sector_outputs   ff     hold         33.8  sector_data[311]_reg/QN to sector_data[311]
   credit_return    ss     setup       268.2  credit_return[0] to u_credit_tracker.returned[0]_reg/D
   credit_return    ff     hold         21.1  credit_return[66] to u_credit_tracker.returned[66]_reg/D
   credit_ready     ss     setup       428.6  u_credit_gate.stages_reg/QN to credit_ready
   credit_ready     ff     hold         65.5  u_credit_gate.stages_reg/QN to credit_ready

==========================================  ==========================================
Figure                                      eco-1
==========================================  ==========================================
Pins moved                                  73 (``credit_return[71:0]``, ``credit_ready``)
Cells added, moved (limit 3,123)            102, 2 (and 5 resized, none removed)
Clock cells and tree nets changed           0 of 1,577 and 0 of 1,579
Nets rerouted, pin stage                    73 (all changed)
Nets rerouted, repair round                 236 (211 changed, 25 taken by the global route)
Router markers after the ECO                5,987 (2,140 in route-3)
Worst setup and hold, whole block           +1.0 ps at SS, +7.7 ps at FF
``credit_return`` at 640 ps                 +268.2 ps setup at SS, +21.1 ps hold at FF
Sector output at 560 ps                     +394.1 ps setup at SS, +33.8 ps hold at FF
Time at 4 threads                           pin stage 1,629 s, repair round 3,348 s,
                                            finish 405 s, GDS 18 s, in all 5,408 s
==========================================  ==========================================

Markers
-------

4,969 of the 5,987 markers lie in route-3's hot spot at x 80 to 120 um, y 40 to 80 um,
where the repair round's slew buffers went, as in repair-2. 187 lie on the moved credit
nets at x 150 um and more, y 120 um and more, mostly shorts and rechecks on M4 where the
nets run west from the east pins. After the pin stage's single iteration there were 475
there, and the round's two iterations left 187. These need a further router pass before
the ECO can pass the routing, DRC and LVS checks.

Sign-off
--------

``signoff run signoff/flit_packer_eco.toml -D flow=build/flow_eco --only lock,timing -j 4``
took 1,391 s and ended::

   FAIL  electrical   7 of 13 items passed, 518 s
           fail slew/func/SS: 161 pins over; worst _087448_/A1 0.6799 ns (at most 0.32), ...
   PASS  parasitics   3 of 3 items passed, 521 s
   PASS  slack        39 of 39 items passed, 522 s
   PASS  corners      11 of 11 items passed, 522 s
   PASS  constrained  19 of 19 items passed, 1389 s
   FAIL  clocks       14 of 16 items passed, 1389 s
           fail slew/func/TT: 88.658 ps (at most 60), gen_queue[7].u_header_queue.granted_header[45]_reg/CLK; 12 of 13280 pins over
   PASS  exceptions   3 of 3 items passed, 1389 s
   PASS  sdc          23 of 23 items passed, 1391 s
   figures: period_ns=1.176 setup_slack_ns=0.00103 hold_slack_ns=0.0071 timed_endpoints=57256 ...
   SIGNOFF FAIL flit_packer_eco (not signed off): 6 passed; failed: clocks, electrical; not applicable: lock; ...

Setup (+1.0 ps) and hold (+7.1 ps) pass in both modes at every corner, where signoff-2
read -1.5 ps of setup on the base. The sdc check passes, so the ECO's own limits bound the
two new budgets ahead of the locked ones. The clock-pin slew is the base's: the same 12
pins at 88.7 ps, which the frozen tree keeps. The slews over 320 ps (161 pins at SS, worst
680 ps, against 303 and 377 ps in signoff-2) are on nets that the round rerouted through
the hot spot. Both failures are now on the pending list.

A run with ``--only frozen`` against route-3's final database passed::

   PASS  frozen       7 of 7 items passed, 219 s
           note: pins: frozen.except allows 73 changes
           note: pin_order: frozen.except allows 73 changes

Its figures agree with our own count: 102 cells added, 2 moved, 5 resized, none removed.
It counts 331 nets rerouted, against the 73 and 236 that the two stages routed, the rest
being nets that the router moved while it mended markers.

Not run or not checked
----------------------

* ``make signoff-eco`` and the sign-off command's other checks (equiv, rtl, layout, decks,
  goals). ``lock`` could not compare anything here, since this checkout has no
  ``../shared/lock``.
* The ECO on a base that went through the repair round in the chain, which is how
  ``make eco`` now starts from a new base.
* The views that ``make views-eco`` wrote (run with the base's database under another
  name so that make did not rebuild the base) have not been read by a top level. The
  written ``flit_packer.func.sdc`` carries 640 ps on ``credit_return`` and 560 ps on the
  sector output, and the LEF has the 73 credit pins on the east edge. The abstract took
  26 s, each Liberty file 108 to 122 s and each SDC 122 to 161 s.
